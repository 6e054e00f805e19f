# Slew repair on the routed block, after the timing ECO. A net whose loads
# see more than sign-off's limit at either corner through its routed wire is
# split: its loads are cut into groups along y, each group gets a buffer of
# its own in the fill nearest to it, and the old driver drives the buffers. The
# resizer cannot buffer a routed net (RSZ-0074), so the buffers are made here.
# A spare flop that the tree builder left on a branch net, where its clock
# slew can pass sign-off's 60 ps at TT, moves to the nearest leaf of its tree.
# No other cell moves, and only the nets that changed are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(BLOCK_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set block [ord::get_db_block]
set db [ord::get_db]
file delete $::env(RESULTS_DIR)/eco_slew_changed.txt

# sign-off's limit, in the library's unit (ps); this extraction and sign-off's
# read the same slews
set slew_target 320
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_L]
set loads_per_buffer 24

# nets with a load over the limit, at either corner
set_max_transition $slew_target [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 3
set report [sta::redirect_string_end]
set nets {}
foreach line [split $report \n] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set name [get_full_name [get_nets -of_objects [get_pins $pin_name]]]
  if {[lsearch -exact $nets $name] < 0} {
    lappend nets $name
  }
}

# Spare flops over 65 ps of clock slew at the slow corner, about 53 ps at TT.
# In the first layout of release 1.3 one read 73.5 ps here and 60.4 ps at TT
# in sign-off, and release 1.1's worst spare reads 59.2 ps here.
source [file join [file dirname [info script]] .. lib leaf_registers.tcl]
set clock_target 65
set spares {}
foreach inst [$block getInsts] {
  if {![string match spare_*_sdfh_* [$inst getName]]} {
    continue
  }
  set pin [get_pins [$inst getName]/CLK]
  sta::redirect_string_begin
  report_slews $pin
  set slews [regexp -all -inline {[0-9.]+:([0-9.]+)} [sta::redirect_string_end]]
  set worst 0
  foreach {match slew} $slews {
    set worst [expr {max($worst, $slew)}]
  }
  if {$worst > $clock_target} {
    lappend spares $inst
    puts "eco_slew: [$inst getName] sees $worst ps of clock slew"
  }
}

if {![llength $nets] && ![llength $spares]} {
  puts "eco_slew: no net over $slew_target ps and no spare flop over $clock_target ps of clock slew"
  exit
}

global_route -start_incremental

# leaves: nets driven by a clock buffer that drive no clock buffer
set touched {}
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match clkbuf_* [[$iterm getInst] getName]]} {
      incr buffers
    }
  }
  if {$driver ne "" && [string match clkbuf_* [$driver getName]] && !$buffers} {
    dict lappend leaves [leaf_registers_root $net] $driver
  }
}
foreach inst $spares {
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  set root [leaf_registers_root $net]
  if {![dict exists $leaves $root]} {
    error "eco_slew: no leaf of $root for [$inst getName]"
  }
  lassign [$pin getAvgXY] found x y
  set best ""
  set distance inf
  foreach buffer [dict get $leaves $root] {
    set box [$buffer getBBox]
    set d [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $buffer
    }
  }
  set leaf [[$best findITerm Y] getNet]
  $pin disconnect
  $pin connect $leaf
  lappend touched $net $leaf
  puts [format "eco_slew: %s from %s to %s, %.1f um away" [$inst getName] [$net getName] [$leaf getName] [expr {$distance / 1000.0}]]
}

# fill in reach of each group
set fill {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    lappend fill $inst
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$row getOrient]]
}

proc fill_run {x y width} {
  # the nearest run of abutting fill cells in one row that is wide enough
  global fill
  set best {}
  set best_distance 1e12
  set by_row [dict create]
  foreach inst $fill {
    lassign [$inst getLocation] fx fy
    if {abs($fy - $y) > 6000 || abs($fx - $x) > 12000} {
      continue
    }
    dict lappend by_row $fy $inst
  }
  dict for {row_y cells} $by_row {
    set cells [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $cells]
    set run {}
    set run_end -1
    foreach cell $cells {
      set box [$cell getBBox]
      if {[$box xMin] != $run_end} {
        set run {}
      }
      lappend run $cell
      set run_end [$box xMax]
      while {[llength $run] > 1 && $run_end - [[[lindex $run 1] getBBox] xMin] >= $width} {
        set run [lrange $run 1 end]
      }
      set run_start [[[lindex $run 0] getBBox] xMin]
      if {$run_end - $run_start >= $width} {
        set distance [expr {abs($run_start + $width / 2 - $x) + abs($row_y - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $run
        }
      }
    }
  }
  return $best
}

set added 0
foreach name $nets {
  set net [$block findNet $name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {$driver eq "" || [llength $loads] < 2} {
    error "eco_slew: $name has no driver or one load"
  }
  set groups [expr {max(2, ([llength $loads] + $loads_per_buffer - 1) / $loads_per_buffer)}]
  set loads [lsort -integer -index 2 $loads]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set g 0} {$g < $groups} {incr g} {
    set group [lrange $loads [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
    if {![llength $group]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach load $group {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]

    set run [fill_run $x $y [$buffer_master getWidth]]
    if {![llength $run]} {
      error "eco_slew: no fill near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) for $name"
    }
    set first [lindex $run 0]
    lassign [$first getLocation] place_x place_y
    set orient [$first getOrient]
    foreach cell $run {
      set fill [lsearch -all -inline -not -exact $fill $cell]
      odb::dbInst_destroy $cell
    }

    set buffer_name eco_slew_$added
    set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
    $buffer setOrient $orient
    $buffer setLocation $place_x $place_y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${buffer_name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $output
    }
    lappend touched $output
    puts "eco_slew: $buffer_name at ([expr {$place_x / 1000.0}], [expr {$place_y / 1000.0}]) drives [llength $group] loads of $name"
    incr added
  }
  lappend touched $net
}
global_connect
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# the split nets lose their wires and are routed again; a net on whose pin
# the router stopped (DRT-1231) in an earlier run of this script goes too
set extra_file $::env(RESULTS_DIR)/eco_slew_nets.txt
if {[file exists $extra_file]} {
  set channel [open $extra_file]
  foreach name [split [string trim [read $channel]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_slew: no net $name"
    }
    lappend touched $net
  }
  close $channel
}
foreach net $touched {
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
    puts "eco_slew: [$net getName] kept for the next run, for $pin_name"
  }
  error "eco_slew: detailed route stopped: $message"
}
set violations [detailed_route_num_drvs]
puts "eco_slew: $added buffers on [llength $nets] nets, [llength $spares] spare flops moved, [llength $touched] nets routed again, $violations violations"
if {$violations} {
  error "eco_slew: $violations routing violations"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
set channel [open $::env(RESULTS_DIR)/eco_slew_changed.txt w]
puts $channel [join [concat $nets [lmap inst $spares {$inst getName}]] \n]
close $channel
