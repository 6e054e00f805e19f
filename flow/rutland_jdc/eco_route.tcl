# Registers that the tree builder left on a branch net move to a leaf of
# their own tree on the routed block (flow/lib/leaf_registers.tcl), and the
# nets that lost or gained a clock pin are routed again. Nothing else moves.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source [file join [file dirname [info script]] .. lib leaf_registers.tcl]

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
detailed_route -verbose 1
set violations [detailed_route_num_drvs]
puts "eco_route: [expr {[llength $nets]}] nets routed again, $violations violations"
if {$violations} {
  error "eco_route: $violations routing violations"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
