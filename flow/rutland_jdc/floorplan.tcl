# outline by tap count
# The core holds 54% of the synthesized cell and macro area, with every flop
# counted at its scan size, and is 1.3 times as wide as it is high. Heights
# are multiples of 2.16 um, which keeps both core edges on the row grid and the
# M3 to M5 tracks, and widths are multiples of 0.108 um (sites and M3 tracks).
set outlines {
  2 {{0 0 192.456 149.04} {2.16 2.16 190.296 146.88}}
  3 {{0 0 248.616 192.24} {2.16 2.16 246.456 190.08}}
}
set taps $::env(TAPS)
if {![dict exists $outlines $taps]} {
  error "floorplan: no outline for $taps taps"
}
lassign [dict get $outlines $taps] die core

initialize_floorplan -die_area $die -core_area $core -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $core core_left core_bottom core_right core_top

# store macros
# each store wrapper holds one macro; its sub-band is the first index in the
# instance name, and the wrapper's name tells weights from gradients
set stores {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {(\d+)} $name -> band]} {
    error "store macro $name has no sub-band index"
  }
  if {[regexp -nocase {weight} $name]} {
    dict set stores W$band $inst
  } elseif {[regexp -nocase {grad} $name]} {
    dict set stores G$band $inst
  } else {
    error "store macro $name is neither a weight nor a gradient store"
  }
}
if {[lsort [dict keys $stores]] ne {G0 G1 G2 W0 W1 W2}} {
  error "expected store macros W0 to W2 and G0 to G2, found [lsort [dict keys $stores]]"
}

set master [[dict get $stores W0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# Each pin-facing channel serves about 530 pins of two macros along their
# 84 um edge and takes the hold buffers of their inputs. At 8.1 um the global
# route overflowed over the macros beside the channels (read data into the
# host read path and the sweep's write data) and needed extra passes, so at
# two taps the pair channels are 16.2 um and the centre channel, which also
# holds the update sequencer and the bypass, 21.6 um. Three taps keep 8.1 and
# 16.2 um.
if {$taps == 3} {
  set channel 8.1
  set centre_channel 16.2
} else {
  set channel 16.2
  set centre_channel 21.6
}
set halo 1.08
set keepout 1.0
set site_width 0.054

proc place_store {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# placement rows: each entry is a macro, its orientation and the gap to the
# next one; MY puts the pins on the east side, R0 on the west
set soft_channels {}
if {$taps == 3} {
  # weights along the south edge from the west, gradients along the north edge
  # from the east with sub-band 0 nearest the middle, so that each sub-band's
  # pair lies about 130 um apart
  set rows [list \
    [list $core_left $core_bottom [list W0 MY $channel W1 R0 0 W2 MY 0]] \
    [list [expr {$core_right - 3 * $macro_width - $channel}] [expr {$core_top - $macro_height}] \
      [list G0 R0 0 G1 MY $channel G2 R0 0]]]
} else {
  # one row on the south edge, centred: W2 W1 W0, centre channel, G0 G1 G2.
  # The sweep reads both macros of a sub-band into the sequencer in the centre
  # channel, so the pairs are mirrored about it; sub-band 0 stands next to it
  # because its update reaches the next-group register through the bypass in
  # the same cycle as the write.
  set row_width [expr {6 * $macro_width + 2 * $channel + $centre_channel}]
  set row_left [expr {$core_left + round(($core_right - $core_left - $row_width) / 2 / $site_width) * $site_width}]
  set rows [list \
    [list $row_left $core_bottom [list W2 MY $channel W1 R0 0 W0 MY $centre_channel G0 R0 0 G1 MY $channel G2 R0 0]]]
}
foreach row $rows {
  lassign $row x y entries
  foreach {key orient gap} $entries {
    place_store [dict get $stores $key] $x $y $orient
    set x [expr {$x + $macro_width}]
    if {$gap == $channel} {
      lappend soft_channels [list $x $y [expr {$x + $gap}] [expr {$y + $macro_height}]]
    }
    set x [expr {$x + $gap}]
  }
}

# macro spans of each half of the core, from the placed macros
set middle [expr {($core_bottom + $core_top) / 2}]
set south_left $core_right
set south_right $core_left
set south_top $core_bottom
set north_left $core_right
set north_bottom $core_top
dict for {key inst} $stores {
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  if {[$box yMin] / double($dbu) < $middle} {
    set south_left [expr {min($south_left, $left)}]
    set south_right [expr {max($south_right, $right)}]
    set south_top [expr {max($south_top, [$box yMax] / double($dbu))}]
  } else {
    set north_left [expr {min($north_left, $left)}]
    set north_bottom [expr {min($north_bottom, [$box yMin] / double($dbu))}]
  }
}

# keep-outs and channels
# the keep-out is a little narrower than the rows' halo (1.08 um), which the
# tap step cuts on the site grid
proc blockage {box {soft 0}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  if {$soft} {
    $blockage setSoft
  }
}

dict for {key inst} $stores {
  set box [$inst getBBox]
  blockage [list [expr {[$box xMin] / double($dbu) - $keepout}] [expr {[$box yMin] / double($dbu) - $keepout}] \
    [expr {[$box xMax] / double($dbu) + $keepout}] [expr {[$box yMax] / double($dbu) + $keepout}]]
}

# pair channels stay free of logic for the hold buffers, which the repair
# steps may still place there; the centre channel is left open
foreach box $soft_channels {
  blockage $box 1
}

# pins
source [file join [file dirname [info script]] pins.tcl]

# sample bus bands
# Stage one lies under the north pins, or under the north macros where they
# stand. Stage two lies above the south macros, or on the south edge beside
# them. Each register is fixed below its own pin, in one of four rows so that
# scan flops 1.35 um wide clear each other at the pin pitch. The global placer
# mis-sizes inclusive regions beside fixed macros and diverges (GPL-0304), so
# the bands are placed here rather than fenced. Ten sites are kept clear at
# each band end for the end caps and the detailed placer's padding.
set ::row_height 0.27
set ::site_width $site_width
set ::row_orient {}
foreach row [$block getRows] {
  dict set ::row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

set rows_below [expr {floor(($north_bottom - $halo - $core_bottom) / $::row_height)}]
set rows_above [expr {ceil(($south_top + $halo - $core_bottom) / $::row_height)}]
set under_north_macros [expr {$core_bottom + $rows_below * $::row_height}]
set over_south_macros [expr {$core_bottom + ($rows_above + 4) * $::row_height}]
set south_edge [expr {$core_bottom + 4 * $::row_height}]
set north_end [expr {$north_left < $core_right ? $north_left - $halo : $core_right}]
set south_start [expr {max($core_left, $south_left - $halo)}]
set south_end [expr {$south_right + $halo}]

proc sample_register {cells port} {
  set registers {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
      lappend registers $inst
    }
  }
  if {[llength $registers] != 1} {
    error "$port: found [llength $registers] sample bus registers, expected one"
  }
  return [lindex $registers 0]
}

# Registers near a band end are clamped inside it, so each row of a band is
# packed afterwards: west to east no register starts less than one flop width
# after its neighbour, and east to west none passes the band's last site.
set ::band_rows {}
proc place_register {inst x band} {
  lassign $band left right band_top row
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set width [expr {round(1.35 / $::site_width)}]
  set first [expr {int(ceil(($left - $core_left) / $::site_width)) + 10}]
  set last [expr {int(floor(($right - $core_left) / $::site_width)) - $width - 10}]
  set site [expr {min(max(round(($x - $core_left) / $::site_width - $width / 2.0), $first), $last)}]
  dict lappend ::band_rows [list $band_top $row $first $last] [list $site $inst]
}

proc pack_band_rows {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set width [expr {round(1.35 / $::site_width)}]
  dict for {key entries} $::band_rows {
    lassign $key band_top row first last
    set entries [lsort -integer -index 0 $entries]
    set sites {}
    set previous [expr {$first - $width}]
    foreach entry $entries {
      set previous [expr {max([lindex $entry 0], $previous + $width)}]
      lappend sites $previous
    }
    set next [expr {$last + $width}]
    for {set index [expr {[llength $sites] - 1}]} {$index >= 0} {incr index -1} {
      set next [expr {min([lindex $sites $index], $next - $width)}]
      lset sites $index $next
    }
    if {[lindex $sites 0] < $first} {
      error "sample bus: [llength $entries] registers do not fit in row $row of the band below [format %.3f $band_top]"
    }
    set y [expr {$band_top - ($row + 1) * $::row_height}]
    foreach entry $entries site $sites {
      set inst [lindex $entry 1]
      set x [expr {$core_left + $site * $::site_width}]
      $inst setOrient [dict get $::row_orient [expr {round($y * $dbu)}]]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus FIRM
    }
  }
}

for {set bit 0} {$bit < 256} {incr bit} {
  set pin_x [expr {[[[$block findBTerm "dac_in\[$bit\]"] getBBox] xCenter] / double($dbu)}]
  set row [expr {$bit % 4}]

  set register [sample_register [get_fanout -from [get_ports "dac_in\[$bit\]"] -endpoints_only -flat -only_cells] "dac_in\[$bit\]"]
  if {$pin_x < $north_end} {
    set band [list $core_left $north_end $core_top $row]
  } else {
    set band [list $north_end $core_right $under_north_macros $row]
  }
  place_register $register $pin_x $band

  set register [sample_register [get_fanin -to [get_ports "dac_out\[$bit\]"] -startpoints_only -flat -only_cells] "dac_out\[$bit\]"]
  if {$pin_x < $south_start} {
    set band [list $core_left $south_start $south_edge $row]
  } elseif {$pin_x < $south_end} {
    set band [list $south_start $south_end $over_south_macros $row]
  } else {
    set band [list $south_end $core_right $south_edge $row]
  }
  place_register $register $pin_x $band
}
pack_band_rows

# rows under the macros
# The tap step leaves whole rows under a macro that stands on the core edge,
# and the power grid's M1 and M2 rails then run through the macro (12 shorts
# with the macros' M2 obstructions in the first routed block). Each row is
# cut here around every macro and its halo, before taps and the grid.
set halo_x [expr {round($halo * $dbu)}]
set halo_y [expr {round($halo * $dbu)}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set site_width [$site getWidth]
  set blocked {}
  dict for {key inst} $stores {
    set macro [$inst getBBox]
    if {[$macro yMin] - $halo_y < [$box yMax] && [$box yMin] < [$macro yMax] + $halo_y} {
      lappend blocked [list [expr {[$macro xMin] - $halo_x}] [expr {[$macro xMax] + $halo_x}]]
    }
  }
  if {[llength $blocked] == 0} {
    continue
  }
  set segments {}
  set start [$box xMin]
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span left right
    if {$left > $start} {
      lappend segments [list $start $left]
    }
    set start [expr {max($start, $right)}]
  }
  if {$start < [$box xMax]} {
    lappend segments [list $start [$box xMax]]
  }
  set name [$row getName]
  set orient [$row getOrient]
  set origin_x [$box xMin]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set index 0
  foreach segment $segments {
    lassign $segment left right
    set first [expr {int(ceil(double($left - $origin_x) / $site_width))}]
    set last [expr {int(floor(double($right - $origin_x) / $site_width))}]
    if {$last - $first < 10} {
      continue
    }
    odb::dbRow_create $block ${name}_$index $site [expr {$origin_x + $first * $site_width}] $y \
      $orient HORIZONTAL [expr {$last - $first}] $site_width
    incr index
  }
  incr cut
}
puts "floorplan: cut $cut rows around the macros"
