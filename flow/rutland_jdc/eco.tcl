# Timing ECO on the routed block. The filled database is read with the
# parasitics that the final report extracted from it, the remaining setup and
# hold misses are repaired in place, and only the nets whose pins changed are
# routed again, so that the floorplan, the clock tree and every other wire
# stay as they are. The result replaces 6_1_fill.odb, from which the final
# report and the GDS are made again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

# constraints as after the tree, then the extracted parasitics; setup is
# repaired in the functional mode, with scan_en held at 0 as sign-off holds it
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(BLOCK_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

proc eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -digits 1
}
eco_report before

# The clock tree stays as built. A resized cell on the clock port's net made
# that net lose its wires, and the router then could not reach the port pin
# again (DRT-0206).
set held 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
}
puts "eco: $held clock tree cells held"

# snapshot
set block [ord::get_db_block]
set before {}
set status {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  dict set status [$inst getName] [$inst getPlacementStatus]
}

# repair
# The resizer builds a new buffer tree from the net's global route, which a
# routed database does not keep (RSZ-0074, also after a fresh global route of
# every net). A weak gate that drives a long wire on a failing path therefore
# gets a buffer beside it by insert_buffer, and the resizer then only sizes
# and swaps Vt.
remove_fillers
global_route -start_incremental

# Rerouting the changed nets cost up to 35 ps of the repaired slack, so setup
# is repaired with 10 ps to spare. Hold keeps the flow's margin less 2 ps,
# which leaves the 6 ps that flat timing of the four copies can take.
set buffered 0
set split {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 10] {
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && $previous ne "" && ![llength [get_ports -quiet [get_full_name $pin]]]} {
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
      set net [get_nets -of_objects $pin]
      set name [get_full_name $net]
      set master [[$inst getMaster] getName]
      if {$arrival - $previous > 70 && ![regexp {^(BUF|INV|SDF|DFF|ICG)} $master] && ![dict exists $split $name]} {
        dict set split $name 1
        set loads [get_pins -of_objects $net -filter "direction == input"]
        lassign [sta::pin_location $pin] x y
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $loads \
          -location [list [expr {$x * 1e6}] [expr {$y * 1e6}]] \
          -buffer_name eco_setup_$buffered -net_name eco_setup_net_$buffered
        puts "eco: buffer after $master [get_full_name $pin], [format %.1f [expr {$arrival - $previous}]] ps, [llength $loads] loads"
        incr buffered
      }
    }
    set previous $arrival
  }
}
puts "eco: $buffered setup buffers added by pin"
if {[catch {repair_timing -setup -setup_margin 10 -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_last_gasp} message]} {
  puts "eco: setup repair stopped: $message"
}
eco_report "after setup repair"

# hold in both modes, so scan_en is let go again
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 8
eco_report "after hold repair"

# The hold repair can stop on a few endpoints (RSZ-0064). Each of those gets
# a buffer of its own in front of its pin, up to three rounds.
set added 0
for {set round 0} {$round < 3} {incr round} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set pin [$path pin]
    if {[llength [get_ports -quiet [get_full_name $pin]]] > 0} {
      continue
    }
    lappend pins [get_full_name $pin]
  }
  if {[llength $pins] == 0} {
    break
  }
  foreach pin [lsort -unique $pins] {
    lassign [sta::pin_location [get_pins $pin]] x y
    set location [list [expr {$x * 1e6}] [expr {$y * 1e6}]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] \
      -location $location -buffer_name eco_hold_$added -net_name eco_hold_net_$added
    incr added
  }
}
puts "eco: $added hold buffers added by pin"

# Cells that were there before keep their places, so that only new and
# resized cells move during legalization.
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
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
dict for {name net} $touched {
  if {[$net getSigType] eq "CLOCK"} {
    puts "eco: clock net $name routed again"
  }
}

global_route -end_incremental

# The router can stop on a pin that lost its access point to a resized
# neighbour (DRT-1231), on a net that was not touched. That net loses its
# wires too and the route is run again.
for {set attempt 0} {1} {incr attempt} {
  utl::redirectStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
  set output [utl::redirectStringEnd]
  puts $output
  if {!$failed} {
    break
  }
  if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
    error $message
  }
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} [string range $pin_name 0 [expr {$slash - 1}]]]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance for $pin_name"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  puts "eco: [$net getName] routed again for $pin_name"
  global_route -start_incremental
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
}
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
