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

# Hold keeps 8 ps on every path at the fast corner, port paths included, in
# both modes. This view read the worst port path 1.2 ps better than sign-off
# in the first release, which held it to 5.9 ps, and the chip needs 6 ps for
# flat timing. A path short of it gets the cell with the most setup slack,
# at least 20 ps, among its data cells and its launching flop swapped to the
# next slower Vt (SLVT to LVT, LVT to RVT), one cell a path in each round.
unset_case_analysis [get_ports scan_en]
set hold_target 8.0
set slower {SL L L R}
for {set round 0} {$round < 12} {incr round} {
  set ends [find_timing_paths -path_delay min -corner fast -group_path_count 400 -endpoint_path_count 1 -slack_max $hold_target]
  if {![llength $ends]} {
    break
  }
  # the paths are read before any slack query or swap, either of which
  # frees them
  set path_pins {}
  foreach end $ends {
    set pins {}
    foreach point [get_property $end points] {
      lappend pins [get_full_name [get_property $point pin]]
    }
    set start [get_property $end startpoint]
    set from_port [expr {[get_property $start is_port] && ![regexp {^(clk|axil_clk)$} [get_full_name $start]]}]
    lappend path_pins [list [get_full_name [get_property $end endpoint]] $pins $from_port]
  }
  set chosen {}
  set clocks_chosen {}
  foreach entry $path_pins {
    lassign $entry endpoint pins from_port
    set best ""
    set best_slack 0
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {![llength $pin] || [get_property $pin direction] ne "output"} {
        continue
      }
      if {[regexp {^clknet|gated_clk|^clk$} [get_full_name [get_nets -of_objects $pin]]]} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set cell [get_property $inst ref_name]
      if {[regexp {^(DFF|ICG|fakeram|TIE)} $cell] || ![regexp {_(SL|L)$} $cell -> vt]} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup > $best_slack} {
        set best $inst
        set best_slack $setup
      }
    }
    if {$best ne "" && $best_slack >= 20} {
      dict set chosen [get_full_name $best] 1
      continue
    }

    # A port path that has no cell left to slow takes its register's clock
    # earlier instead, by the leaf buffer's swap to SLVT.
    set leaf ""
    if {$from_port} {
      set register [get_cells -of_objects [get_pins $endpoint]]
      set clock_net [get_nets -of_objects [get_pins [get_full_name $register]/CLK]]
      foreach driver [get_pins -quiet -of_objects $clock_net -filter "direction==output"] {
        set buffer [get_cells -of_objects $driver]
        if {[regexp {^BUF.*_L$} [get_property $buffer ref_name]]} {
          set leaf [get_full_name $buffer]
        }
      }

      # every register on the leaf keeps 20 ps of setup into it
      foreach load [get_pins -quiet -of_objects $clock_net -filter "direction==input"] {
        set cell [get_cells -of_objects $load]
        foreach data [get_pins -quiet -of_objects $cell -filter "direction==input"] {
          set slack [get_property $data slack_max]
          if {[get_full_name $data] ne [get_full_name $load] && $slack ne "" && $slack < 20} {
            set leaf ""
          }
        }
      }
    }
    if {$leaf ne ""} {
      dict set clocks_chosen $leaf 1
    } else {
      puts "eco: no cell to slow on the hold path to $endpoint"
    }
  }
  set changed 0
  foreach name [dict keys $chosen] {
    set inst [get_cells $name]
    regexp {^(.*)_(SL|L)$} [get_property $inst ref_name] -> base vt
    set lib_cell [get_lib_cells -quiet */${base}_[dict get $slower $vt]]
    if {[llength $lib_cell]} {
      replace_cell $inst [lindex $lib_cell 0]
      incr changed
    }
  }
  foreach name [dict keys $clocks_chosen] {
    set inst [get_cells $name]
    regexp {^(.*)_L$} [get_property $inst ref_name] -> base
    replace_cell $inst [lindex [get_lib_cells */${base}_SL] 0]
    puts "eco: clock buffer $name to SLVT for its port registers' hold"
    incr changed
  }
  # a swap takes the wires off the cell's nets, so the parasitics are read
  # again before the next round
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final_routed.spef
  }
  puts "eco: hold round $round, [llength $ends] endpoints under $hold_target ps, $changed cells slowed"
  if {!$changed} {
    break
  }
}
eco_report "after hold repair"
set_case_analysis 0 [get_ports scan_en]
eco_report "after hold repair, functional mode"
unset_case_analysis [get_ports scan_en]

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

eco_report "both modes"
