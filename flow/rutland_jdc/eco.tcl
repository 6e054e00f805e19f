# Timing ECO on the routed block. The routed database is read with the
# parasitics that sign-off extracted, the remaining setup and hold misses are
# repaired in place, and only the nets whose pins changed are routed again, so
# the floorplan, the clock tree and every other wire stay as they are.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# sign-off parasitics, one corner at a time
set parasitics $::env(ECO_PARASITICS)
foreach corner {slow fast} {
  read_spef -corner $corner [file join $parasitics $::env(ECO_SPEF_$corner)]
}

# repair
set block [ord::get_db_block]
set before {}
set status {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  dict set status [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 5 -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin 10

# Cells that were there before keep their places, so that only new and resized
# cells move during legalization.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  }
}

# nets whose pins moved or changed lose their wires and are routed again
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $touched nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/7_eco.odb
write_def $::env(RESULTS_DIR)/7_eco.def
