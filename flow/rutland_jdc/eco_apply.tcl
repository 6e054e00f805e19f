# The Vt swaps that eco.tcl found, applied to the routed database with
# every wire kept.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill_routed.odb 6_1_fill.sdc

# the database tells the global router of each swap, which must be running
global_route -start_incremental

set db [ord::get_db]
set block [ord::get_db_block]
set count 0
set swaps [open $::env(RESULTS_DIR)/eco_swaps.txt]
while {[gets $swaps line] >= 0} {
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
    error "eco_apply: $name is not a $old"
  }
  set master [$db findMaster $new]
  if {$master eq "NULL"} {
    error "eco_apply: no master $new"
  }
  set wired {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      lappend wired $net
    }
  }
  $inst swapMaster $master
  foreach net $wired {
    if {[$net getWire] eq "NULL"} {
      error "eco_apply: net [$net getName] lost its wire"
    }
  }
  incr count
}
close $swaps
puts "eco_apply: $count cells swapped"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
