# spares for metal-only changes, about 1% of the placed cells

# one cluster
# The library has no mux, so AO22 with an inverter on the select serves.
set spare_mix {
  INVx1_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  XOR2x1_ASAP7_75t_R 1
  AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_L 1
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_share 0.01

# The spare flops hang on clk, so that the tree builder balances them with
# the other registers and a change only rewires D and QN. A flop tied low
# would need a new clock branch, and the check_setup of the flow's checks
# reports a register without a clock.
set spare_clock clk

set db [ord::get_db]
set block [ord::get_db_block]

# fits a cluster at x0 y0, inside the rows, outside every blockage and out
# of the channels between macros
proc spare_fits {x0 y0 width height row_height rows blockages macros} {
  set x1 [expr {$x0 + $width}]
  set y1 [expr {$y0 + $height}]
  for {set y $y0} {$y < $y1} {incr y $row_height} {
    set inside 0
    if {[dict exists $rows $y]} {
      foreach segment [dict get $rows $y] {
        lassign $segment left right
        if {$left <= $x0 && $x1 <= $right} {
          set inside 1
        }
      }
    }
    if {!$inside} {
      return 0
    }
  }
  foreach box $blockages {
    lassign $box left bottom right top
    if {$left < $x1 && $x0 < $right && $bottom < $y1 && $y0 < $top} {
      return 0
    }
  }
  set west 0
  set east 0
  foreach box $macros {
    lassign $box left bottom right top
    if {$bottom < $y1 && $y0 < $top} {
      if {$right <= $x0} {
        set west 1
      }
      if {$left >= $x1} {
        set east 1
      }
    }
  }
  return [expr {!($west && $east)}]
}

proc spare_grid {columns lines core width height site_width row_height rows blockages macros} {
  lassign $core core_left core_bottom core_right core_top
  set points {}
  for {set line 0} {$line < $lines} {incr line} {
    set y [expr {$core_bottom + ($line + 0.5) * ($core_top - $core_bottom) / $lines - $height / 2.0}]
    set y0 [expr {$core_bottom + round(($y - $core_bottom) / $row_height) * $row_height}]
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$core_left + ($column + 0.5) * ($core_right - $core_left) / $columns - $width / 2.0}]
      set x0 [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
      if {[spare_fits $x0 $y0 $width $height $row_height $rows $blockages $macros]} {
        lappend points [list $x0 $y0]
      }
    }
  }
  return $points
}

# cell count
set cells 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spares: [$inst getName] already exists"
  }
  if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    incr cells
  }
}

# masters, and the cluster in two rows of about equal width
set cluster {}
set per_cluster 0
foreach {name count} $spare_mix {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend cluster $master
  }
  incr per_cluster $count
}
set tie_master [$db findMaster $spare_tie]
if {$tie_master eq "NULL"} {
  error "spares: no master $spare_tie"
}
set clock_net [[$block findBTerm $spare_clock] getNet]
if {$clock_net eq "NULL"} {
  error "spares: port $spare_clock drives no net"
}

set by_width {}
foreach master [concat [list $tie_master] $cluster] {
  lappend by_width [list [$master getWidth] $master]
}
set halves {{} {}}
set half_widths {0 0}
foreach entry [lsort -integer -decreasing -index 0 $by_width] {
  set master [lindex $entry 1]
  set half [expr {[lindex $half_widths 0] <= [lindex $half_widths 1] ? 0 : 1}]
  lset halves $half [concat [lindex $halves $half] [list $master]]
  lset half_widths $half [expr {[lindex $half_widths $half] + [$master getWidth]}]
}
set cluster_width [tcl::mathfunc::max {*}$half_widths]

# rows, blockages and macros
set rows {}
set row_orient {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
  set row_height [$box dy]
  set site_width [[$row getSite] getWidth]
}
set cluster_height [expr {2 * $row_height}]
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set core_box [$block getCoreArea]
set core [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]

# The grid with the fewest clusters that still gives 1% is taken, its
# columns and lines chosen so that the pitch is about equal both ways.
set target [expr {round($spare_share * $cells)}]
set wanted [expr {int(ceil(double($target) / $per_cluster))}]
set points {}
set shape {}
for {set columns 1} {$columns <= 200} {incr columns} {
  set square [expr {double($columns) * [$core_box dy] / [$core_box dx]}]
  foreach lines [list [expr {int(floor($square))}] [expr {int(ceil($square))}]] {
    if {$lines < 1} {
      continue
    }
    set found [spare_grid $columns $lines $core $cluster_width $cluster_height \
      $site_width $row_height $rows $blockages $macros]
    if {[llength $found] >= $wanted && ($points eq {} || [llength $found] < [llength $points])} {
      set points $found
      set shape "$columns x $lines"
    }
  }
  if {$points ne {} && $columns * $square > 4 * [llength $points]} {
    break
  }
}
if {$points eq {}} {
  error "spares: no grid gives $wanted clusters"
}

# clusters
# each cluster stands in two abutting rows, for the detailed placer to legalize
set kept {}
set index 0
foreach point $points {
  lassign $point x0 y0
  set low [odb::dbNet_create $block spare_${index}_low]
  set counts {}
  foreach half $halves offset {0 1} {
    set y [expr {$y0 + $offset * $row_height}]
    set x $x0
    foreach master $half {
      if {$master eq $tie_master} {
        set inst [odb::dbInst_create $block $master spare_${index}_tie]
        [$inst findITerm L] connect $low
      } else {
        regexp {^(.*?)x[0-9]} [$master getName] -> kind
        set kind [string tolower $kind]
        dict incr counts $kind
        set inst [odb::dbInst_create $block $master spare_${index}_${kind}_[dict get $counts $kind]]
        foreach mterm [$master getMTerms] {
          if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
            continue
          }
          set net [expr {[$mterm getSigType] eq "CLOCK" ? $clock_net : $low}]
          [$inst findITerm [$mterm getName]] connect $net
        }
      }
      if {![$master isSequential]} {
        lappend kept $inst
      }
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
    }
  }
  lappend kept $low
  incr index
}

# The combinational spares, the ties and their nets are kept from the
# repairs, but the flops are not, since the tree builder must reconnect
# their clock pins (ODB-0370 on a dont_touch flop). global_connect skips
# dont_touch cells, so it comes first.
global_connect
foreach object $kept {
  $object setDoNotTouch 1
}

set total [expr {$index * $per_cluster}]
puts [format "spares: %d cells and %d ties in clusters on a %s grid, %.2f%% of %d cells" \
  $total $index $shape [expr {100.0 * $total / $cells}] $cells]
