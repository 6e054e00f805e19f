# outline
set die {0 0 248.616 192.24}
set core {2.16 2.16 246.456 190.08}

initialize_floorplan -die_area $die -core_area $core -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $core core_left core_bottom core_right core_top

# store macros
# each store wrapper holds one macro; its sub-band is the first index in the
# instance name, and the wrapper's name tells weights from gradients
set weight_macros {}
set gradient_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {(\d+)} $name -> band]} {
    error "store macro $name has no sub-band index"
  }
  if {[regexp -nocase {weight} $name]} {
    lappend weight_macros [list $band $inst]
  } elseif {[regexp -nocase {grad} $name]} {
    lappend gradient_macros [list $band $inst]
  } else {
    error "store macro $name is neither a weight nor a gradient store"
  }
}
if {[llength $weight_macros] != 3 || [llength $gradient_macros] != 3} {
  error "expected three weight and three gradient macros"
}
set weight_macros [lsort -integer -index 0 $weight_macros]
set gradient_macros [lsort -integer -index 0 $gradient_macros]

set master [[lindex $weight_macros 0 1] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# the pins of a pair face one channel of 8 um, room for five hold buffers on
# each input pin of both macros; the third macro's pins face the middle
set channel 8.1
set halo 1.08
set keepout 1.0

proc place_store {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# weights along the south edge from the west: MY puts the pins on the east side
set south_top [expr {$core_bottom + $macro_height}]
set x $core_left
lassign [lindex $weight_macros 0] band inst
place_store $inst $x $core_bottom MY
set x [expr {$x + $macro_width + $channel}]
lassign [lindex $weight_macros 1] band inst
place_store $inst $x $core_bottom R0
set x [expr {$x + $macro_width}]
lassign [lindex $weight_macros 2] band inst
place_store $inst $x $core_bottom MY
set south_right [expr {$x + $macro_width}]
set south_channel [list [expr {$core_left + $macro_width}] $core_bottom \
  [expr {$core_left + $macro_width + $channel}] $south_top]

# gradients along the north edge from the east, sub-band 0 nearest the
# middle, so that each sub-band's pair lies about 130 um apart
set north_bottom [expr {$core_top - $macro_height}]
set x [expr {$core_right - $macro_width}]
lassign [lindex $gradient_macros 2] band inst
place_store $inst $x $north_bottom R0
set x [expr {$x - $channel - $macro_width}]
lassign [lindex $gradient_macros 1] band inst
place_store $inst $x $north_bottom MY
set x [expr {$x - $macro_width}]
lassign [lindex $gradient_macros 0] band inst
place_store $inst $x $north_bottom R0
set north_left $x
set north_channel [list [expr {$core_right - $macro_width - $channel}] $north_bottom \
  [expr {$core_right - $macro_width}] $core_top]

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

foreach entry [concat $weight_macros $gradient_macros] {
  set box [[lindex $entry 1] getBBox]
  blockage [list [expr {[$box xMin] / double($dbu) - $keepout}] [expr {[$box yMin] / double($dbu) - $keepout}] \
    [expr {[$box xMax] / double($dbu) + $keepout}] [expr {[$box yMax] / double($dbu) + $keepout}]]
}

# channels stay free of logic for the hold buffers, which the repair steps
# may still place there
foreach box [list $south_channel $north_channel] {
  blockage $box 1
}

# pins
source [file join [file dirname [info script]] pins.tcl]

# sample bus bands
# stage one lies under the north pins, or under the north macros where they
# stand, and stage two above the south macros, or on the south edge east of
# them. Each register is fixed below its own pin, in one of four rows so that
# scan flops 1.35 um wide clear each other at the pin pitch. The global placer
# mis-sizes inclusive regions beside fixed macros and diverges (GPL-0304), so
# the bands are placed here rather than fenced. Ten sites are kept clear at
# each band end for the end caps and the detailed placer's padding.
set ::row_height 0.27
set ::site_width 0.054
set ::row_orient {}
foreach row [$block getRows] {
  dict set ::row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

set rows_below [expr {floor(($north_bottom - $halo - $core_bottom) / $::row_height)}]
set rows_above [expr {ceil(($south_top + $halo - $core_bottom) / $::row_height)}]
set stage_one_west $core_top
set stage_one_east [expr {$core_bottom + $rows_below * $::row_height}]
set stage_two_west [expr {$core_bottom + ($rows_above + 4) * $::row_height}]
set stage_two_east [expr {$core_bottom + 4 * $::row_height}]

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

proc place_register {inst x band} {
  lassign $band left right band_top row
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set width [expr {1.35 / $::site_width}]
  set first [expr {ceil(($left - $core_left) / $::site_width) + 10}]
  set last [expr {floor(($right - $core_left) / $::site_width) - $width - 10}]
  set site [expr {min(max(round(($x - $core_left) / $::site_width - $width / 2), $first), $last)}]
  set x [expr {$core_left + $site * $::site_width}]
  set y [expr {$band_top - ($row + 1) * $::row_height}]
  $inst setOrient [dict get $::row_orient [expr {round($y * $dbu)}]]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

for {set bit 0} {$bit < 256} {incr bit} {
  set pin_x [expr {[[[$block findBTerm "dac_in\[$bit\]"] getBBox] xCenter] / double($dbu)}]
  set row [expr {$bit % 4}]

  set register [sample_register [get_fanout -from [get_ports "dac_in\[$bit\]"] -endpoints_only -flat -only_cells] "dac_in\[$bit\]"]
  if {$pin_x < $north_left - $halo} {
    set band [list $core_left [expr {$north_left - $halo}] $stage_one_west $row]
  } else {
    set band [list [expr {$north_left - $halo}] $core_right $stage_one_east $row]
  }
  place_register $register $pin_x $band

  set register [sample_register [get_fanin -to [get_ports "dac_out\[$bit\]"] -startpoints_only -flat -only_cells] "dac_out\[$bit\]"]
  if {$pin_x < $south_right + $halo} {
    set band [list $core_left [expr {$south_right + $halo}] $stage_two_west $row]
  } else {
    set band [list [expr {$south_right + $halo}] $core_right $stage_two_east $row]
  }
  place_register $register $pin_x $band
}
