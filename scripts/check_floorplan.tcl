read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
    [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# legalize in memory, so that a globally placed database is judged as
# the detailed placer will leave it; a final database is judged as it is
set final [expr {[info exists ::env(CHECK_FINAL)] && $::env(CHECK_FINAL)}]
if {!$final} {
  detailed_placement
}

# outline and utilization
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 1.3) > 0.013} {
  fail "outline: core is [format %.2f $aspect] times as wide as high, not 1.3"
}

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.1f x %.1f um)" \
  $utilization $cell_area $macro_area $core_width $core_height]
# 54% is the starting figure, so the final layout only reports its own
if {!$final && abs($utilization - 54.0) > 3.0} {
  fail [format "utilization %.1f%% is more than 3 points from 54%%" $utilization]
}

# threshold voltage mix: SLVT on at most 28% of the standard cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "BLOCK" && ![regexp {^(FILLER|DECAP)} $name]} {
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
}
set slvt_share [expr {100.0 * $slvt / max($cells, 1)}]
puts [format "slvt %.1f%% (%d of %d cells)" $slvt_share $slvt $cells]
if {$slvt_share > 28.0} {
  fail [format "slvt: %.1f%% of the cells, more than 28%%" $slvt_share]
}

# keep-outs: every hard placement blockage that touches a macro stays empty
set keepouts {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach macro $macros {
    if {[overlaps $box [$macro getBBox]]} {
      lappend keepouts $box
      break
    }
  }
}
if {[llength $keepouts] != [llength $macros]} {
  fail "keep-outs: [llength $keepouts] for [llength $macros] macros"
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  foreach box $keepouts {
    if {[overlaps [$inst getBBox] $box]} {
      incr intruders
      if {$intruders <= 5} {
        fail "keep-out: [$inst getName] at ([um [[$inst getBBox] xMin]], [um [[$inst getBBox] yMin]])"
      }
    }
  }
}
if {$intruders > 5} {
  fail "keep-out: [expr {$intruders - 5}] more cells inside macro keep-outs"
}

# macros
# At two taps all six stand in one row on the south edge, from the west W2 W1
# W0 G0 G1 G2, with the core's centre line in the channel between W0 and G0.
# At three taps the weights stand on the south edge from the west and the
# gradients on the north edge. Every pin edge faces a channel of at least
# 8 um, and never another macro's back.
set taps [expr {[info exists ::env(TAPS)] ? $::env(TAPS) : ""}]
set rows {
  2 {south {W2 W1 W0 G0 G1 G2}}
  3 {south {W0 W1 W2} north {G0 G1 G2}}
}
if {![dict exists $rows $taps]} {
  fail "macros: no layout known for TAPS '$taps'"
  set rows {}
} else {
  set rows [dict get $rows $taps]
}

set placed {south {} north {}}
set keys {}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {![regexp {(\d+)} $name -> band]} {
    fail "macro $name: no sub-band index"
    continue
  }
  if {[regexp -nocase {weight} $name]} {
    set key W$band
  } elseif {[regexp -nocase {grad} $name]} {
    set key G$band
  } else {
    fail "macro $name: neither a weight nor a gradient store"
    continue
  }
  dict set keys $name $key
  if {[$box yMin] == [$core yMin]} {
    dict lappend placed south [list $key [$box xMin]]
  } elseif {[$box yMax] == [$core yMax]} {
    dict lappend placed north [list $key [$box xMin]]
  } else {
    fail "macro $name: on neither the south nor the north core edge"
  }
}
foreach edge {south north} {
  set expected [expr {[dict exists $rows $edge] ? [dict get $rows $edge] : {}}]
  set found {}
  foreach entry [lsort -integer -index 1 [dict get $placed $edge]] {
    lappend found [lindex $entry 0]
  }
  if {$rows ne {} && $found ne $expected} {
    fail "macros: $edge edge holds '$found' from the west, expected '$expected'"
  }
}

set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  set orient [$macro getOrient]
  switch $orient {
    R0 - MX { set pins west }
    MY - R180 { set pins east }
    default {
      fail "macro $name: orientation $orient turns its pins off a vertical edge"
      continue
    }
  }
  set front [expr {$pins eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
  set facing ""
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $macro || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
      continue
    }
    set gap [expr {$pins eq "west" ? [$box xMin] - [$other_box xMax] : [$other_box xMin] - [$box xMax]}]
    if {$gap >= 0 && $gap < $front} {
      set front $gap
      set facing $other
    }
  }
  if {[um $front] < 8.0} {
    fail "macro $name: [format %.2f [um $front]] um in front of its $pins pins"
  }
  if {$facing ne ""} {
    set other_pins [expr {[$facing getOrient] in {R0 MX} ? "west" : "east"}]
    if {$other_pins eq $pins} {
      fail "macro $name: its pins face the back of [$facing getName]"
      continue
    }
    set channel [list [expr {min([$box xMax], [[$facing getBBox] xMax])}] [$box yMin] \
      [expr {max([$box xMin], [[$facing getBBox] xMin])}] [$box yMax]]
    lassign $channel channel_left channel_bottom channel_right channel_top
    set key [expr {[dict exists $keys $name] ? [dict get $keys $name] : ""}]
    if {$taps eq "2" && $key in {W0 G0}} {
      if {$centre_x <= $channel_left || $centre_x >= $channel_right} {
        fail "macro $name: the core's centre line is not in the channel in front of it"
      }
    } else {
      # a pair channel is held free of logic by a soft blockage
      set covered 0
      foreach blockage [$block getBlockages] {
        set blockage_box [$blockage getBBox]
        if {[$blockage isSoft] && [$blockage_box xMin] <= $channel_left && [$blockage_box xMax] >= $channel_right &&
            [$blockage_box yMin] <= $channel_bottom && [$blockage_box yMax] >= $channel_top} {
          set covered 1
        }
      }
      if {!$covered} {
        fail "macro $name: no soft blockage over its pin channel"
      }
    }
  }
}

# pins
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "pin $name: missing"
    return ""
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fail "pin $name: [llength $pins] shapes"
    return ""
  }
  set boxes [[lindex $pins 0] getBoxes]
  return [lindex $boxes 0]
}

set sides {
  west {s_bin_* scan_in* scan_en}
  east {m_out_* scan_out*}
  north {clk axil_clk rst_n axil_rst_n s_axil_* dac_in*}
  south {dac_out*}
}
set layer_number {M2 2 M3 3 M4 4 M5 5 M6 6 M7 7}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $name]
  if {$box eq ""} {
    continue
  }
  set layer [[$box getTechLayer] getName]
  if {![dict exists $layer_number $layer]} {
    fail "pin $name: on $layer, outside M2 to M7"
  }
  if {[string match dac_* $name] && $layer ni {M5 M7}} {
    fail "pin $name: on $layer, not a vertical layer above the macros"
  }
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  set on [expr {
    $side eq "west" ? [$box xMin] == [$die xMin] :
    $side eq "east" ? [$box xMax] == [$die xMax] :
    $side eq "north" ? [$box yMax] == [$die yMax] :
    $side eq "south" ? [$box yMin] == [$die yMin] : 0}]
  if {!$on} {
    fail "pin $name: not on the ${side} edge"
  }
}

set bus_west [$die xMax]
set previous ""
for {set bit 0} {$bit < 256} {incr bit} {
  set in_box [pin_box "dac_in\[$bit\]"]
  set out_box [pin_box "dac_out\[$bit\]"]
  if {$in_box eq "" || $out_box eq ""} {
    continue
  }
  set x [expr {([$in_box xMin] + [$in_box xMax]) / 2}]
  set bus_west [expr {min($bus_west, $x)}]
  if {$previous ne "" && $x <= $previous} {
    fail "pin dac_in\[$bit\]: not east of dac_in\[[expr {$bit - 1}]\]"
  }
  set previous $x
  set out_x [expr {([$out_box xMin] + [$out_box xMax]) / 2}]
  if {$out_x != $x} {
    fail "pin dac_out\[$bit\]: at x [um $out_x], dac_in\[$bit\] at [um $x]"
  }
  if {[[$out_box getTechLayer] getName] ne [[$in_box getTechLayer] getName]} {
    fail "pin dac_out\[$bit\]: not on the layer of dac_in\[$bit\]"
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(clk|axil_clk|rst_n|axil_rst_n|s_axil_.*)$} $name]} {
    set box [pin_box $name]
    if {$box ne "" && [$box xMax] >= $bus_west} {
      fail "pin $name: not west of the sample bus"
    }
  }
}

# routing layers in the flow's settings
if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "settings: signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not M2 to M7"
}

# scan chains
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        foreach term {CLK A} {
          if {[$inst findITerm $term] ne "NULL"} {
            set next [[$inst findITerm $term] getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# the scan inputs and the scan output reachable from a net through buffers,
# the hold cells, buffers and inverter pairs on the shift paths too
proc chain_next {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets] > 0} {incr depth} {
    set following {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend found $bterm
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $iterm
        } elseif {[regexp {^(BUF|INV|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
          lappend following [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $following
  }
  return $found
}

set chain_clocks {}
set stitched {}
for {set index 0} {$index < 24} {incr index} {
  set expected [expr {$index < 22 ? "clk" : "axil_clk"}]
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "chain $index: scan_in\[$index\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ended 0
  while {1} {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      fail "chain $index: [llength $next] scan loads after $length flops"
      break
    }
    set next [lindex $next 0]
    if {[string match *dbBTerm* $next]} {
      if {[$next getName] ne "scan_out\[$index\]"} {
        fail "chain $index: ends on [$next getName]"
      }
      set ended 1
      break
    }
    set flop [$next getInst]
    if {[dict exists $stitched [$flop getName]]} {
      fail "chain $index: [$flop getName] is on a chain twice"
      break
    }
    dict set stitched [$flop getName] $index
    incr length
    set clock [clock_port [[$flop findITerm CLK] getNet]]
    if {$clock ne $expected} {
      fail "chain $index: [$flop getName] is clocked by '$clock', not $expected"
    }
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $index: breaks at [$flop getName]"
      break
    }
  }
  if {$length > 400} {
    fail "chain $index: $length flops, more than 400"
  }
  dict lappend chain_clocks $expected $length
  puts "chain $index on $expected: $length flops"
}
dict for {clock lengths} $chain_clocks {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest > 1} {
    fail "chains on $clock: from $shortest to $longest flops, not balanced"
  }
}
set flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [[$inst getMaster] getType] ne "BLOCK" &&
      ![string match ICG* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr flops
    if {![string match SDF* [[$inst getMaster] getName]]} {
      fail "scan: [$inst getName] is a [[$inst getMaster] getName], not a scan flop"
    } elseif {![dict exists $stitched [$inst getName]]} {
      fail "scan: [$inst getName] is on no chain"
    }
  }
}
puts "scan: [dict size $stitched] of $flops flops on chains"

# scan-enable nets: at most 32 enable pins each, as the flow splits them
set enable_nets [list [[$block findBTerm scan_en] getNet]]
set widest 0
for {set index 0} {$index < [llength $enable_nets]} {incr index} {
  set net [lindex $enable_nets $index]
  set enables 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SE"} {
      incr enables
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend enable_nets [[$inst findITerm Y] getNet]
    }
  }
  if {$enables > 32} {
    fail "scan_en: [$net getName] drives $enables enable pins, more than 32"
  }
  set widest [expr {max($widest, $enables)}]
}
puts "scan_en: [llength $enable_nets] nets, at most $widest enable pins on one"

# spare cells
# The flow adds spares for 1% of the cells after global placement. The tree
# and the repairs add about 12% more cells by the final layout, so the floor
# is 0.8% at every stage. A spare that a metal-only change has used drives a
# net; the unused ones keep every input on a tie cell and their flops on clk.
set spare_kinds {INV BUF NAND2 NOR2 XOR2 AOI21 OAI21 AO22 SDFH}
set spare_counts {}
set spares_left {}
set spares 0
set used 0
set others 0
set quarters {SW 0 SE 0 NW 0 NE 0}
set floating 0
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {![string match spare_* [$inst getName]]} {
    incr others
    continue
  }
  set in_use 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$master getType] eq "CORE"} {
      set in_use 1
    }
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set driven 0
    if {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set driven 1
        }
      }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driven 1
        }
      }
    }
    if {!$driven} {
      incr floating
      if {$floating <= 5} {
        fail "spare [$inst getName]: input [[$iterm getMTerm] getName] is not driven"
      }
    }
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr spares
  regexp {^(.*?)x[0-9]} [$master getName] -> kind
  dict incr spare_counts $kind
  if {$in_use} {
    incr used
    if {[$master isSequential] && [clock_port [[$inst findITerm CLK] getNet]] ni {clk axil_clk}} {
      fail "spare [$inst getName]: used, but clocked by neither clk nor axil_clk"
    }
    continue
  }
  dict incr spares_left $kind
  if {[$master isSequential] && [clock_port [[$inst findITerm CLK] getNet]] ne "clk"} {
    fail "spare [$inst getName]: not clocked by clk"
  }
  set box [$inst getBBox]
  set quarter [expr {[$box yMin] + [$box yMax] < 2 * $centre_y ? "S" : "N"}][expr {[$box xMin] + [$box xMax] < 2 * $centre_x ? "W" : "E"}]
  dict incr quarters $quarter
}
if {$floating > 5} {
  fail "spares: [expr {$floating - 5}] more inputs not driven"
}
set spare_share [expr {100.0 * $spares / max($others, 1)}]
puts [format "spares: %d cells, %.2f%% of %d (%s), by quarter %s" $spares $spare_share $others $spare_counts $quarters]
puts [format "spares: %d used, %d left (%s), %.2f%% of the other cells left" $used [expr {$spares - $used}] $spares_left \
  [expr {100.0 * ($spares - $used) / max($others, 1)}]]
if {$spare_share < 0.8} {
  fail [format "spares: %d cells are %.2f%% of the cells, less than 0.8%%" $spares $spare_share]
}
foreach kind $spare_kinds {
  if {![dict exists $spares_left $kind]} {
    fail "spares: no $kind left"
  }
}
dict for {quarter count} $quarters {
  if {$count == 0} {
    fail "spares: none left in the $quarter quarter of the core"
  }
}

set report [open $::env(REPORTS_DIR)/check_floorplan.txt w]
if {[llength $failures] == 0} {
  puts $report "check_floorplan: pass"
  close $report
  close [open $::env(REPORTS_DIR)/check_floorplan.pass w]
  puts "check_floorplan: pass"
} else {
  puts $report [join $failures \n]
  close $report
  puts "check_floorplan: [llength $failures] failed"
  exit 1
}
