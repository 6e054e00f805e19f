# The tap step leaves end caps under a macro that stands flush with the core
# edge, in the rows within its halo of that edge; they are removed here.
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set macro [$inst getBBox]
  foreach cell [$block getInsts] {
    set box [$cell getBBox]
    if {[[$cell getMaster] getType] ne "BLOCK" && [$cell isFixed] &&
        [$box xMin] < [$macro xMax] && [$macro xMin] < [$box xMax] &&
        [$box yMin] < [$macro yMax] && [$macro yMin] < [$box yMax]} {
      odb::dbInst_destroy $cell
      incr removed
    }
  }
}
puts "taps: removed $removed cells under macros"

# Sites under the fixed sample-bus registers get no tap, so a row that such a
# band crosses can run further than the kit's 30 um without one. Each stretch
# of over 50 um between taps, twice the tap step's pitch, is split by more
# taps at the free sites nearest to even spacing.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]
set stretch [expr {round(50.0 * [$block getDbUnitsPerMicron])}]
set fixed_by_row {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend fixed_by_row [$box yMin] [list [$box xMin] [$box xMax] [expr {[$inst getMaster] eq $tap_master}]]
}
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron])}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]]
  }
}
set added 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set y [$row_box yMin]
  set cells [expr {[dict exists $fixed_by_row $y] ? [dict get $fixed_by_row $y] : {}}]
  # rows inside a macro's halo are not cut, so the macros and their keep-outs
  # count as filled sites
  foreach box $macro_boxes {
    lassign $box left bottom right top
    if {$bottom < [$row_box yMax] && [$row_box yMin] < $top} {
      lappend cells [list $left $right 0]
    }
  }
  set cells [lsort -integer -index 0 $cells]
  set taps {}
  set free {}
  set edge [$row_box xMin]
  foreach cell $cells {
    lassign $cell left right is_tap
    if {$right <= [$row_box xMin] || $left >= [$row_box xMax]} {
      continue
    }
    if {$left > $edge} {
      lappend free [list $edge $left]
    }
    set edge [expr {max($edge, $right)}]
    if {$is_tap} {
      lappend taps [expr {($left + $right) / 2}]
    }
  }
  if {$edge < [$row_box xMax]} {
    lappend free [list $edge [$row_box xMax]]
  }
  set site [$row getSpacing]
  set taps [linsert $taps 0 [$row_box xMin]]
  lappend taps [$row_box xMax]
  foreach from [lrange $taps 0 end-1] to [lrange $taps 1 end] {
    set count [expr {int(ceil(double($to - $from) / $stretch)) - 1}]
    for {set index 1} {$index <= $count} {incr index} {
      set target [expr {$from + ($to - $from) * $index / ($count + 1)}]
      set best {}
      foreach gap $free {
        lassign $gap left right
        set x [expr {min(max($target - $tap_width / 2, $left), $right - $tap_width)}]
        set x [expr {[$row_box xMin] + int(ceil(double($x - [$row_box xMin]) / $site)) * $site}]
        # a keep-out edge off the site grid would push the last site out
        if {$x + $tap_width > $right} {
          set x [expr {$x - $site}]
        }
        if {$x < $left || $x + $tap_width > $right} {
          continue
        }
        if {$best eq "" || abs($x - $target) < abs($best - $target)} {
          set best $x
        }
      }
      if {$best eq ""} {
        error "taps: row at y [expr {$y / 1000.0}] has no free site between [expr {$from / 1000.0}] and [expr {$to / 1000.0}] um"
      }
      set tap [odb::dbInst_create $block $tap_master "TAP_BAND_$added"]
      $tap setOrient [$row getOrient]
      $tap setLocation $best $y
      $tap setPlacementStatus LOCKED
      incr added
    }
  }
}
puts "taps: added $added taps in rows crossed by the sample-bus bands"
