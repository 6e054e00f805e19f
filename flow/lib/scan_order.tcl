# Chains are stitched by location after global placement, when the clock tree
# does not exist, and neighbouring flops on different leaves then need hold
# buffers on almost every scan input (3,457 of the 5,924 hold endpoints of
# the first tree). Once the tree is built each domain is stitched again, one
# leaf after another, so that most shift paths start and end on one leaf.

proc scan_order_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# through the port buffers to the net that the first flop takes
proc scan_order_first {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} {
      return $net
    }
    set net $next
  }
  return $net
}

# back through the port buffers to the pin that the last flop drives
proc scan_order_last {bterm} {
  set sink $bterm
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      break
    }
    set inst [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || ![[lindex $iterms 0] isOutputSignal]} {
      break
    }
    set sink [$inst findITerm A]
    set net [$sink getNet]
  }
  return $sink
}

proc scan_order_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_order_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input NULL
    foreach term {CLK A} {
      set input [$inst findITerm $term]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc scan_order {} {
  set block [ord::get_db_block]
  set chains {clk {0 21} axil_clk {22 23}}

  # chain ends, found before any scan input is let go
  set ends {}
  dict for {clock range} $chains {
    lassign $range first last
    for {set index $first} {$index <= $last} {incr index} {
      set in_net [scan_order_first [[$block findBTerm "scan_in\[$index\]"] getNet]]
      set sink [scan_order_last [$block findBTerm "scan_out\[$index\]"]]
      dict set ends $index [list $in_net $sink]
    }
  }

  # leaves by clock
  set leaves {}
  set roots {}
  set total 0
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    set key [$leaf getName]
    if {![dict exists $roots $key]} {
      dict set roots $key [scan_order_root $leaf]
    }
    set clock [dict get $roots $key]
    if {![dict exists $chains $clock]} {
      error "scan order: [$inst getName] is clocked from '$clock', which has no chains"
    }
    set box [$inst getBBox]
    dict lappend leaves $clock $key [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    incr total
  }

  # let go of every scan input
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      [$inst findITerm SI] disconnect
    }
  }

  set buffered 0
  dict for {clock range} $chains {
    lassign $range first last
    set count [expr {$last - $first + 1}]
    set groups {}
    set flops 0
    set by_leaf {}
    foreach {leaf member} [dict get $leaves $clock] {
      dict lappend by_leaf $leaf $member
    }
    dict for {leaf members} $by_leaf {
      set x 0.0
      set y 0.0
      foreach member $members {
        set x [expr {$x + [lindex $member 1]}]
        set y [expr {$y + [lindex $member 2]}]
      }
      set size [llength $members]
      lappend groups [list $leaf [expr {$x / $size}] [expr {$y / $size}] [lsort -integer -index 1 $members]]
      incr flops $size
    }
    if {$flops > 400 * $count} {
      error "scan order: $flops flops on $clock exceed $count chains of 400"
    }

    # The longest chain sets the shift time, so each chain is a band of
    # leaves from south to north with exactly its share of the flops. A leaf
    # that spans two bands is split by y, so that both parts still share a
    # leaf, and each band is stitched west to east.
    set bands {}
    set band {}
    set chain 0
    set quota [expr {$flops / $count + ($chain < $flops % $count ? 1 : 0)}]
    foreach group [lsort -real -index 2 $groups] {
      set members [lsort -integer -index 2 [lindex $group 3]]
      while {[llength $members]} {
        if {[llength $members] <= $quota || $chain == $count - 1} {
          lappend band $members
          incr quota -[llength $members]
          set members {}
        } else {
          lappend band [lrange $members 0 [expr {$quota - 1}]]
          set members [lrange $members $quota end]
          set quota 0
        }
        if {$quota == 0 && $chain < $count - 1} {
          lappend bands $band
          set band {}
          incr chain
          set quota [expr {$flops / $count + ($chain < $flops % $count ? 1 : 0)}]
        }
      }
    }
    lappend bands $band
    if {[llength $bands] != $count} {
      error "scan order: $clock has [llength $bands] bands for $count chains"
    }

    set chain 0
    foreach band $bands {
      set index [expr {$first + $chain}]
      set parts {}
      foreach members $band {
        set x 0.0
        foreach member $members {
          set x [expr {$x + [lindex $member 1]}]
        }
        lappend parts [list [expr {$x / [llength $members]}] [lsort -integer -index 1 $members]]
      }
      set members {}
      foreach part [lsort -real -index 0 $parts] {
        foreach member [lindex $part 1] {
          lappend members [lindex $member 0]
        }
      }
      lassign [dict get $ends $index] net sink
      set length 0
      foreach inst $members {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "scan_chain_${index}_[$inst getName]"]
          $output connect $net
        }
        incr length
      }
      if {$length > 400} {
        error "scan order: chain $index has $length flops"
      }
      # a port net that the placement repair made part of a functional
      # tree keeps its loads under a new name
      set old_net [$sink getNet]
      $sink disconnect
      if {[$old_net getName] eq "scan_out\[$index\]" && [llength [$old_net getITerms]] > 1} {
        $old_net rename "scan_out_${index}_tree"
      }

      # such a port then lost its buffer, so it gets a new one
      if {[string match *dbBTerm* $sink]} {
        set port_net [odb::dbNet_create $block "scan_out_${index}_port"]
        $sink connect $port_net
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "scan_out_buffer_$index"]
        [$buffer findITerm Y] connect $port_net
        set core [$block getCoreArea]
        set y [[$sink getBBox] yCenter]
        set master [$buffer getMaster]
        $buffer setLocation [expr {[$core xMax] - [$master getWidth]}] \
          [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $buffer setPlacementStatus PLACED
        set sink [$buffer findITerm A]
        incr buffered
      }
      $sink connect $net
      puts "scan order: chain $index on $clock, $length flops"
      incr chain
    }
  }

  # buffers and chain nets left without a load
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
        continue
      }
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads > 0} {
        continue
      }
      set driver [scan_order_driver $net]
      if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        incr removed
        set changed 1
      } elseif {[string match scan_chain_* [$net getName]]} {
        odb::dbNet_destroy $net
        set changed 1
      }
    }
  }
  puts "scan order: $total flops restitched, $buffered port buffers added, $removed buffers without load removed"
}

scan_order
