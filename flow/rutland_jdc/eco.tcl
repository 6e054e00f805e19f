# Timing ECO on the routed block. The filled database is read with the
# parasitics that the final report extracted from it, and the remaining setup
# misses are repaired in place by Vt swaps, so that the floorplan, the clock
# tree and every wire stay as they are. The result replaces 6_1_fill.odb,
# from which the final report and the GDS are made again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill_routed.odb 6_1_fill.sdc

# constraints as after the tree, then the extracted parasitics; setup is
# repaired in the functional mode, with scan_en held at 0 as sign-off holds it
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(BLOCK_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final_routed.spef
}

proc eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -digits 1
}
eco_report before

# The ECO swaps Vt only. A cell of another Vt has the same footprint and
# pins, so every wire stays as routed and no net is routed again. A detailed
# route of the changed nets on this database revisits every net and could not
# reach the clock port pin again (DRT-0206), and the resizer cannot buffer on
# a routed database (RSZ-0074). The swaps found here are applied by
# eco_apply.tcl in a session of its own, since the resizer takes the wires
# off the nets of each cell that it swaps.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Rerouting cost up to 35 ps in earlier ECOs. Nothing is rerouted here, but
# setup keeps its 10 ps of margin for the difference between this view and
# sign-off's extraction.
# the resizer reports each swap to the global router, which must be running
global_route -start_incremental
if {[catch {repair_timing -setup -setup_margin 10 -sequence vt_swap -match_cell_footprint -skip_last_gasp} message]} {
  puts "eco: setup repair stopped: $message"
}
eco_report "after setup repair"

# every change must be a Vt swap
set swaps [open $::env(RESULTS_DIR)/eco_swaps.txt w]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    error "eco: new instance $name ($master)"
  }
  set old [dict get $before $name]
  if {$old eq $master} {
    continue
  }
  regsub {_(R|L|SL)$} $old {} old_cell
  regsub {_(R|L|SL)$} $master {} new_cell
  if {$old_cell ne $new_cell} {
    error "eco: $name changed from $old to $master, not a Vt swap"
  }
  puts $swaps [list $name $old $master]
  incr swapped
}
close $swaps
puts "eco: $swapped cells to swap to another Vt"

# hold is left to the flow, which repairs it with 10 ps of margin, since a
# hold buffer would need new wires
unset_case_analysis [get_ports scan_en]
eco_report "both modes"
