# Registers that the tree builder left on a branch net move to a leaf of
# their own tree on the routed block (flow/lib/leaf_registers.tcl), and the
# nets that lost or gained a clock pin are routed again. Nothing else moves.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source [file join [file dirname [info script]] .. lib leaf_registers.tcl]
set block [ord::get_db_block]

# The router can stop on a pin of a net that was not touched (DRT-1231, no
# access point), and a second route in the same session went wrong. Such a
# net is kept in eco_route_nets.txt, and the next run, from the database
# again, takes its wire off too.
set extra_file $::env(RESULTS_DIR)/eco_route_nets.txt
set extra {}
if {[file exists $extra_file]} {
  set channel [open $extra_file]
  set extra [split [string trim [read $channel]] \n]
  close $channel
}

global_route -start_incremental
set nets [leaf_registers_move $::env(RESULTS_DIR)/1_synth.v]
if {![llength $nets]} {
  puts "eco_route: no register on a branch net"
  exit
}
foreach name $extra {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: no net $name"
  }
  lappend nets $net
}
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

utl::teeStringBegin
set failed [catch {detailed_route -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
  if {[regexp {Pin (\S+) does not have access point} $log -> pin_name]} {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    set channel [open $extra_file a]
    puts $channel [$net getName]
    close $channel
    puts "eco_route: [$net getName] kept for the next run, for $pin_name"
  }
  error "eco_route: detailed route stopped: $message"
}
set violations [detailed_route_num_drvs]
puts "eco_route: [llength $nets] nets routed again, $violations violations"
if {$violations} {
  error "eco_route: $violations routing violations"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
