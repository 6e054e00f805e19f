set failures {}

proc fail {message} {
  lappend ::failures $message
  say "FAIL $message"
}

proc say {line} {
  puts $line
  puts $::report $line
}

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "four_leg: FAIL no $name given"
    exit 1
  }
  return $::env($name)
}

# placed shapes of one pin, as {layer xmin ymin xmax ymax}
proc pin_boxes {inst mterm} {
  lassign [$inst getOrigin] x y
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      lappend boxes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
  }
  return $boxes
}

proc on_grid {value patterns} {
  foreach pattern $patterns {
    lassign $pattern start count pitch
    set offset [expr {$value - $start}]
    if {$offset >= 0 && $offset % $pitch == 0 && $offset / $pitch < $count} {
      return 1
    }
  }
  return 0
}

proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

proc lcm {values} {
  set result 1
  foreach value $values {
    set result [expr {$result / [gcd $result $value] * $value}]
  }
  return $result
}

proc channel_tracks {low high} {
  set counts {}
  foreach name $::channel_layers {
    set half [expr {[[$::tech findLayer $name] getWidth] / 2}]
    set count 0
    foreach pattern [dict get $::patterns $name,y] {
      lassign $pattern start number pitch
      set first [expr {max(0, -(($start - $low - $half) / $pitch))}]
      set last [expr {min($number - 1, ($high - $half - $start) / $pitch)}]
      incr count [expr {max(0, $last - $first + 1)}]
    }
    dict set counts $name $count
  }
  return $counts
}

proc total {counts} {
  tcl::mathop::+ 0 {*}[dict values $counts]
}

# inputs
set report_file [require REPORT]
file delete $report_file
set inputs {}
foreach name {TECH_LEF CELL_LEF BLOCK_LEF SS_LIB FF_LIB TRACKS_TCL RC_TCL} {
  set path [require $name]
  if {![file isfile $path]} {
    puts "four_leg: FAIL no file $path for $name"
    exit 1
  }
  dict set inputs $name [file normalize $path]
}
set work [file dirname [file normalize $report_file]]
file mkdir $work
set report [open $report_file w]
dict for {name path} $inputs {
  say "input $name $path"
}

# libraries and views
read_lef [dict get $inputs TECH_LEF]
read_lef [dict get $inputs CELL_LEF]
read_lef [dict get $inputs BLOCK_LEF]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster rutland_jdc]
if {$master eq "NULL" || ![$master isBlock]} {
  say "four_leg: FAIL [dict get $inputs BLOCK_LEF] has no block rutland_jdc"
  exit 1
}
set width [$master getWidth]
set height [$master getHeight]
say "block rutland_jdc [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um"

define_corners ss ff
read_liberty -corner ss [dict get $inputs SS_LIB]
read_liberty -corner ff [dict get $inputs FF_LIB]

# stack, copy 0 at the north
set copies 4
set step [expr {round([require STACK_STEP] * $dbu)}]
set origins {}
for {set copy 0} {$copy < $copies} {incr copy} {
  lappend origins [list 0 [expr {($copies - 1 - $copy) * $step}]]
}
if {[info exists env(COPY_SHIFT)] && $env(COPY_SHIFT) ne ""} {
  lassign $env(COPY_SHIFT) copy dx dy
  lset origins $copy [list [expr {[lindex $origins $copy 0] + round($dx * $dbu)}] \
                           [expr {[lindex $origins $copy 1] + round($dy * $dbu)}]]
  say "copy $copy shifted by $dx $dy um"
}
set die_x [expr {$width + max(0, [tcl::mathfunc::max {*}[lmap o $origins {lindex $o 0}]])}]
set die_y [expr {[tcl::mathfunc::max {*}[lmap o $origins {lindex $o 1}]] + $height}]
say "stack step [expr {$step / double($dbu)}] um, gap [expr {($step - $height) / double($dbu)}] um, die [expr {$die_x / double($dbu)}] x [expr {$die_y / double($dbu)}] um"

# top netlist
set verilog $work/rutland_jdc_four_leg.v
set out [open $verilog w]
puts $out "module rutland_jdc_four_leg (clk, axil_clk, dac_in, dac_out);"
puts $out "  input clk;"
puts $out "  input axil_clk;"
puts $out "  input \[255:0\] dac_in;"
puts $out "  output \[255:0\] dac_out;"
for {set hop 1} {$hop < $copies} {incr hop} {
  puts $out "  wire \[255:0\] sample_$hop;"
}
for {set copy 0} {$copy < $copies} {incr copy} {
  set from [expr {$copy == 0 ? "dac_in" : "sample_$copy"}]
  set to [expr {$copy == $copies - 1 ? "dac_out" : "sample_[expr {$copy + 1}]"}]
  puts $out "  rutland_jdc leg$copy (.clk(clk), .axil_clk(axil_clk), .dac_in($from), .dac_out($to));"
}
puts $out "endmodule"
close $out
read_verilog $verilog
link_design rutland_jdc_four_leg
set block [ord::get_db_block]

# floorplan and tracks of the technology
set site ""
foreach lib [$db getLibs] {
  foreach candidate [$lib getSites] {
    if {$site eq "" && [$candidate getClass] eq "CORE"} {
      set site $candidate
    }
  }
}
if {$site eq ""} {
  say "four_leg: FAIL no core site in [dict get $inputs CELL_LEF]"
  exit 1
}
set die_um [list 0 0 [expr {$die_x / double($dbu)}] [expr {$die_y / double($dbu)}]]
initialize_floorplan -die_area $die_um -core_area $die_um -site [$site getName]
source [dict get $inputs TRACKS_TCL]

# placement
for {set copy 0} {$copy < $copies} {incr copy} {
  set inst [$block findInst leg$copy]
  $inst setOrient R0
  $inst setOrigin {*}[lindex $origins $copy]
  $inst setPlacementStatus FIRM
  say "copy $copy leg$copy at [lmap v [lindex $origins $copy] {expr {$v / double($dbu)}}] um R0"
}

# rows and tracks
set rows [$block getRows]
set row_x [tcl::mathfunc::min {*}[lmap row $rows {lindex [$row getOrigin] 0}]]
set row_y [tcl::mathfunc::min {*}[lmap row $rows {lindex [$row getOrigin] 1}]]
set site_w [$site getWidth]
set site_h [$site getHeight]
set patterns {}
foreach grid [$block getTrackGrids] {
  set name [[$grid getTechLayer] getName]
  for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
    dict lappend patterns $name,x [$grid getGridPatternX $i]
  }
  for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
    dict lappend patterns $name,y [$grid getGridPatternY $i]
  }
}
set steps_x [list [$site getWidth]]
set steps_y [list [$site getHeight]]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || ![dict exists $patterns [$layer getName],x]} continue
      if {[$layer getDirection] eq "VERTICAL"} {
        lappend steps_x [lindex [dict get $patterns [$layer getName],x] 0 2]
      } else {
        lappend steps_y [lindex [dict get $patterns [$layer getName],y] 0 2]
      }
    }
  }
}
set step_x [lcm [lsort -unique $steps_x]]
set step_y [lcm [lsort -unique $steps_y]]
say ""
say "legality: copies keep their pins on the tracks when their origins differ by multiples of [um $step_x] um in x and [um $step_y] um in y"
say "legality: site [$site getName] [um $site_w] x [um $site_h] um from ([um $row_x], [um $row_y])"
for {set copy 0} {$copy < $copies} {incr copy} {
  set inst [$block findInst leg$copy]
  lassign [$inst getOrigin] x y
  if {[$inst getOrient] ne "R0"} {
    fail "leg$copy is [$inst getOrient], not R0"
  }
  if {($x - $row_x) % $site_w || ($y - $row_y) % $site_h} {
    fail "leg$copy origin ([um $x], [um $y]) is off the [$site getName] site grid"
  }
  set box [$inst getBBox]
  if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $die_x || [$box yMax] > $die_y} {
    fail "leg$copy lies outside the die"
  }
  set off {}
  set checked 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach box [pin_boxes $inst $mterm] {
      lassign $box layer x0 y0 x1 y1
      set vertical [expr {[[$tech findLayer $layer] getDirection] eq "VERTICAL"}]
      set axis [expr {$vertical ? "x" : "y"}]
      set twice [expr {$vertical ? $x0 + $x1 : $y0 + $y1}]
      if {![dict exists $patterns $layer,$axis]} {
        dict lappend off "$layer (no tracks)" [$mterm getName]
        continue
      }
      incr checked
      if {$twice % 2 || ![on_grid [expr {$twice / 2}] [dict get $patterns $layer,$axis]]} {
        dict lappend off $layer [$mterm getName]
      }
    }
  }
  dict for {layer names} $off {
    fail "leg$copy has [llength $names] pins off the $layer tracks, as [lrange $names 0 3]"
  }
  say "leg$copy: $checked pin shapes against the tracks of their layers, [expr {[dict size $off] ? "some off" : "all on"}] the grid"
}

# overlap
for {set a 0} {$a < $copies} {incr a} {
  for {set b [expr {$a + 1}]} {$b < $copies} {incr b} {
    set box_a [[$block findInst leg$a] getBBox]
    set box_b [[$block findInst leg$b] getBBox]
    set overlap_x [expr {min([$box_a xMax], [$box_b xMax]) - max([$box_a xMin], [$box_b xMin])}]
    set overlap_y [expr {min([$box_a yMax], [$box_b yMax]) - max([$box_a yMin], [$box_b yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      fail "leg$a and leg$b overlap by [um $overlap_x] x [um $overlap_y] um"
    }
  }
}

# joined pairs of the sample bus
say ""
say "sample bus: dac_out\[i\] of each copy to dac_in\[i\] of the copy south of it"
set wires {}
for {set hop 0} {$hop < $copies - 1} {incr hop} {
  set north [$block findInst leg$hop]
  set south [$block findInst leg[expr {$hop + 1}]]
  set bad 0
  set lengths {}
  for {set bit 0} {$bit < 256} {incr bit} {
    set out_pin [$master findMTerm "dac_out\[$bit\]"]
    set in_pin [$master findMTerm "dac_in\[$bit\]"]
    if {$out_pin eq "NULL" || $in_pin eq "NULL"} {
      fail "hop $hop bit $bit: the block has no pin dac_out\[$bit\] or dac_in\[$bit\]"
      incr bad
      continue
    }
    set out_boxes [pin_boxes $north $out_pin]
    set in_boxes [pin_boxes $south $in_pin]
    if {[llength $out_boxes] != 1 || [llength $in_boxes] != 1} {
      fail "hop $hop bit $bit: dac_out has [llength $out_boxes] shapes and dac_in [llength $in_boxes], not one each"
      incr bad
      continue
    }
    lassign [lindex $out_boxes 0] out_layer ox0 oy0 ox1 oy1
    lassign [lindex $in_boxes 0] in_layer ix0 iy0 ix1 iy1
    set problems {}
    if {$out_layer ne $in_layer} {
      lappend problems "dac_out on $out_layer, dac_in on $in_layer"
    }
    if {$ox0 != $ix0 || $ox1 != $ix1} {
      lappend problems "dac_out x [um $ox0] to [um $ox1], dac_in x [um $ix0] to [um $ix1]"
    }
    if {$oy0 != [[$north getBBox] yMin] || $iy1 != [[$south getBBox] yMax]} {
      lappend problems "the pins are not on the facing edges"
    }
    if {[llength $problems]} {
      incr bad
      if {$bad <= 4} {
        fail "hop $hop bit $bit: [join $problems {, }]"
      }
    }
    set length [expr {$oy0 - $iy1}]
    lappend lengths $length
    dict set wires $hop,$bit [list $out_layer $length]
  }
  if {$bad > 4} {
    fail "hop $hop: [expr {$bad - 4}] more pairs fail"
  }
  say [format "hop %d (leg%d to leg%d): %d pairs, %d failing, wire %.3f to %.3f um between the pin ends" \
           $hop $hop [expr {$hop + 1}] 256 $bad [um [tcl::mathfunc::min {*}$lengths]] [um [tcl::mathfunc::max {*}$lengths]]]
}

# access to the pins on the edges that face another copy
# A pin on an edge can only be reached from outside the copy. Where another
# copy covers that side, only a sample-bus partner exactly facing it joins it.
say ""
set blocked {}
for {set copy 0} {$copy < $copies} {incr copy} {
  set inst [$block findInst leg$copy]
  set own [$inst getBBox]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    if {([string match "dac_out*" $name] && $copy < $copies - 1) || ([string match "dac_in*" $name] && $copy > 0)} continue
    foreach box [pin_boxes $inst $mterm] {
      lassign $box layer x0 y0 x1 y1
      set probe {}
      if {$y1 == [$own yMax]} { set probe [list $x0 $y1 $x1 [expr {$y1 + 1}]] }
      if {$y0 == [$own yMin]} { set probe [list $x0 [expr {$y0 - 1}] $x1 $y0] }
      if {$x0 == [$own xMin]} { set probe [list [expr {$x0 - 1}] $y0 $x0 $y1] }
      if {$x1 == [$own xMax]} { set probe [list $x1 $y0 [expr {$x1 + 1}] $y1] }
      if {$probe eq ""} continue
      lassign $probe px0 py0 px1 py1
      for {set other 0} {$other < $copies} {incr other} {
        if {$other == $copy} continue
        set box_o [[$block findInst leg$other] getBBox]
        if {$px0 < [$box_o xMax] && $px1 > [$box_o xMin] && $py0 < [$box_o yMax] && $py1 > [$box_o yMin]} {
          dict lappend blocked "leg$copy by leg$other" $name
        }
      }
    }
  }
}
dict for {key names} $blocked {
  fail "[llength $names] pins of $key are covered by the copy beside them and can't be reached, as [lrange $names 0 5]"
}
if {![dict size $blocked]} {
  say "access: every pin on an edge other than the joined sample bus faces open space"
}

# routing channels between the copies
# Every pin on the two edges that face a channel, other than the sample bus,
# is routed out to the west along it, so each takes a horizontal track of its
# own. The top may use the horizontal layers from M2 to M7, and M8 and M9
# are left to the supply.
set channel_layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
  if {[[$tech findLayer $name] getDirection] ne "HORIZONTAL"} continue
  if {![dict exists $patterns $name,y]} {
    fail "no $name tracks for the channel"
    continue
  }
  lappend channel_layers $name
}

set leaving {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND} || [string match "dac_*" $name]} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box yMax] == $height || [$box yMin] == 0} {
        lappend leaving $name
      }
    }
  }
}
set leaving [lsort -unique $leaving]
# Twice as many tracks as pins are asked for, so that half are left to the
# top's own wiring in the channel and to tracks lost at the copies' edges and
# around vias.
set needed [expr {2 * [llength $leaving]}]
say ""
say "channel: [llength $leaving] pins on the facing edges leave through each channel, so $needed tracks on [join $channel_layers {, }] are needed"
for {set hop 0} {$hop < $copies - 1} {incr hop} {
  set low [[[$block findInst leg[expr {$hop + 1}]] getBBox] yMax]
  set high [[[$block findInst leg$hop] getBBox] yMin]
  set counts [channel_tracks $low $high]
  say "  leg$hop over leg[expr {$hop + 1}]: gap [um [expr {$high - $low}]] um, [total $counts] tracks ([join [lmap {name count} $counts {string cat $name " " $count}] {, }])"
  if {[total $counts] < $needed} {
    fail "the channel between leg$hop and leg[expr {$hop + 1}] has [total $counts] tracks for [llength $leaving] pins, fewer than $needed"
  }
}
set multiple [expr {($height + $step_y - 1) / $step_y}]
while {[total [channel_tracks $height [expr {$multiple * $step_y}]]] < $needed && $multiple * $step_y < $die_y} {
  incr multiple
}
say "  the smallest step on the [um $step_y] um grid that leaves such a channel is [um [expr {$multiple * $step_y}]] um"

# supply straps
set strap_layers {M8 M9}
set straps {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $strap_layers} {
        dict lappend straps [$layer getName] [list [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
say ""
say "supply straps from the power pins of [file tail [dict get $inputs BLOCK_LEF]]"
foreach layer $strap_layers {
  if {![dict exists $straps $layer]} {
    fail "no $layer supply straps found"
    continue
  }
  set shapes [dict get $straps $layer]
  set direction [[$tech findLayer $layer] getDirection]
  say "$layer ($direction): [llength $shapes] straps of [lsort -unique [lmap s $shapes {lindex $s 0}]]"
  for {set hop 0} {$hop < $copies - 1} {incr hop} {
    lassign [[$block findInst leg$hop] getOrigin] nx ny
    lassign [[$block findInst leg[expr {$hop + 1}]] getOrigin] sx sy
    set north_spans [lsort [lmap s $shapes {list [lindex $s 0] [expr {[lindex $s 1] + $nx}] [expr {[lindex $s 3] + $nx}]}]]
    set south_spans [lsort [lmap s $shapes {list [lindex $s 0] [expr {[lindex $s 1] + $sx}] [expr {[lindex $s 3] + $sx}]}]]
    set unmatched 0
    foreach span $south_spans {
      if {$span ni $north_spans} { incr unmatched }
    }
    if {$unmatched || [llength $north_spans] != [llength $south_spans]} {
      fail "$layer straps of leg$hop and leg[expr {$hop + 1}] do not line up: $unmatched of [llength $south_spans] straps of leg[expr {$hop + 1}] have no strap of the same net and x span in leg$hop"
      continue
    }
    if {$direction eq "VERTICAL"} {
      set bottom [tcl::mathfunc::min {*}[lmap s $shapes {lindex $s 2}]]
      set top [tcl::mathfunc::max {*}[lmap s $shapes {lindex $s 4}]]
      say "  leg$hop over leg[expr {$hop + 1}]: every strap lines up, ends [um [expr {$ny + $bottom - $sy - $top}]] um apart across the boundary"
      continue
    }
    set pitches {}
    foreach net [lsort -unique [lmap s $shapes {lindex $s 0}]] {
      set centres {}
      foreach shape $shapes {
        if {[lindex $shape 0] eq $net} {
          lappend centres [expr {([lindex $shape 2] + [lindex $shape 4]) / 2}]
        }
      }
      set centres [lsort -integer $centres]
      set inside [tcl::mathfunc::min {*}[lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] {expr {$b - $a}}]]
      set across [expr {$ny + [lindex $centres 0] - $sy - [lindex $centres end]}]
      lappend pitches "$net [um $across] um (inside [um $inside])"
    }
    say "  leg$hop over leg[expr {$hop + 1}]: every strap spans the same x, pitch across the boundary [join $pitches {, }]"
  }
}

# parasitics of the joining wires, from their length and the layer's RC
source [dict get $inputs RC_TCL]
set spef $work/rutland_jdc_four_leg.spef
set out [open $spef w]
puts $out "*SPEF \"IEEE 1481-1998\""
puts $out "*DESIGN \"rutland_jdc_four_leg\""
puts $out "*DATE \"\""
puts $out "*VENDOR \"\""
puts $out "*PROGRAM \"four_leg.tcl\""
puts $out "*VERSION \"1\""
puts $out "*DESIGN_FLOW \"PIN_CAP NONE\""
puts $out "*DIVIDER /"
puts $out "*DELIMITER :"
puts $out "*BUS_DELIMITER \[ \]"
puts $out "*T_UNIT 1 PS"
puts $out "*C_UNIT 1 FF"
puts $out "*R_UNIT 1 OHM"
puts $out "*L_UNIT 1 HENRY"
puts $out ""
set scene [sta::cmd_scene]
set wire_rc {}
dict for {key wire} $wires {
  lassign [split $key ,] hop bit
  lassign $wire layer length
  set meters [expr {$length / double($dbu) * 1e-6}]
  set ohms [expr {[est::layer_resistance [$tech findLayer $layer] $scene] * $meters}]
  set farads [expr {[est::layer_capacitance [$tech findLayer $layer] $scene] * $meters}]
  set femto [expr {$farads * 1e15}]
  dict set wire_rc $hop $layer [format "%s %.3f um %.1f ohm %.3f fF" $layer [um $length] $ohms $femto]
  set net "sample_[expr {$hop + 1}]\[$bit\]"
  set driver "leg$hop:dac_out\[$bit\]"
  set load "leg[expr {$hop + 1}]:dac_in\[$bit\]"
  puts $out "*D_NET $net $femto"
  puts $out "*CONN"
  puts $out "*I $driver O"
  puts $out "*I $load I"
  puts $out "*CAP"
  puts $out "1 $driver [expr {$femto / 2}]"
  puts $out "2 $load [expr {$femto / 2}]"
  puts $out "*RES"
  puts $out "1 $driver $load $ohms"
  puts $out "*END"
  puts $out ""
}
close $out
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
say ""
dict for {hop layers} $wire_rc {
  say "hop $hop wire: [join [dict values $layers] {, }]"
}

# clocks, one of each per copy
# A pin latency on an ideal clock is taken by OpenSTA as the latency of the
# block's own registers, and it then takes the Liberty model's clock tree path
# off both ends. So each copy's clock pins carry a propagated clock of their
# own, and the 20 ps that the chip allows between copies is a source latency
# of 0 to 20 ps: launch takes the late end and capture the early one for
# setup, and the reverse for hold.
set skew 20
for {set copy 0} {$copy < $copies} {incr copy} {
  create_clock -name clk_leg$copy -period 1000 [get_pins leg$copy/clk]
  create_clock -name axil_clk_leg$copy -period 2000 [get_pins leg$copy/axil_clk]
}
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_clock_latency -source -early 0 [all_clocks]
set_clock_latency -source -late $skew [all_clocks]

# hop slack
say ""
say "hop timing, clock skew $skew ps between copies, uncertainty 30 ps setup and 8 ps hold"
set slacks {}
foreach corner {ss ff} {
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
                  -to [get_pins leg*/dac_in*]]
    foreach path_end $ends {
      set pin [get_full_name [get_property $path_end endpoint]]
      if {![regexp {^leg(\d+)/dac_in\[(\d+)\]$} $pin -> copy bit] || $copy == 0} continue
      set hop [expr {$copy - 1}]
      set slack [get_property $path_end slack]
      set key $corner,$check,$hop
      if {![dict exists $slacks $key,count]} {
        dict set slacks $key,count 0
        dict set slacks $key,worst [list $slack $bit]
      }
      dict incr slacks $key,count
      if {$slack < [lindex [dict get $slacks $key,worst] 0]} {
        dict set slacks $key,worst [list $slack $bit]
      }
    }
  }
}
say [format "%-8s %-6s %-6s %6s %12s %10s" hop corner check paths "slack (ps)" "worst bit"]
for {set hop 0} {$hop < $copies - 1} {incr hop} {
  foreach corner {ss ff} {
    foreach check {setup hold} {
      set key $corner,$check,$hop
      if {![dict exists $slacks $key,count]} {
        fail "hop $hop has no $check path at $corner"
        continue
      }
      lassign [dict get $slacks $key,worst] slack bit
      say [format "%-8s %-6s %-6s %6d %12.1f %10s" "leg$hop>[expr {$hop + 1}]" $corner $check [dict get $slacks $key,count] $slack "\[$bit\]"]
      if {[dict get $slacks $key,count] != 256} {
        fail "hop $hop has [dict get $slacks $key,count] $check paths at $corner, not 256"
      }
      if {$slack < 0} {
        fail "hop $hop $check slack at $corner is [format %.1f $slack] ps at bit $bit"
      }
    }
  }
}

# worst paths in full
foreach corner {ss ff} {
  foreach side {max min} {
    puts $report ""
    puts $report "worst $side path at $corner"
    sta::redirect_string_begin
    report_checks -path_delay $side -scenes $corner -to [get_pins leg*/dac_in*] -format full_clock -digits 1
    puts $report [sta::redirect_string_end]
  }
}

say ""
if {[llength $failures]} {
  say "four_leg: FAIL [llength $failures] problems"
  close $report
  exit 1
}
say "four_leg: PASS"
close $report
