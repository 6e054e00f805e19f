# Registers that the tree builder left on a branch net move to a leaf of
# their own tree on the routed block (flow/lib/leaf_registers.tcl), and the
# nets that lost or gained a clock pin are routed again. Nothing else moves.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source [file join [file dirname [info script]] .. lib leaf_registers.tcl]
set block [ord::get_db_block]

global_route -start_incremental
set nets [leaf_registers_move]
if {![llength $nets]} {
  puts "eco_route: no register on a branch net"
  exit
}
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# The router can stop on a pin of a net that was not touched (DRT-1231, no
# access point). That net's wire is taken off too and the route run again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $log -> pin_name]} {
    error "eco_route: detailed route stopped after $attempt attempts: $message"
  }
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco_route: no instance for pin $pin_name"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  puts "eco_route: [$net getName] routed again for $pin_name"
  global_route -start_incremental
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  global_route -end_incremental
  lappend nets $net
}
set violations [detailed_route_num_drvs]
puts "eco_route: [llength $nets] nets routed again in $attempt attempts, $violations violations"
if {$violations} {
  error "eco_route: $violations routing violations"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
