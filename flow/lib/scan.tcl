proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc scan_replace {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [scan_port_net scan_en]

  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive vt]} {
      lappend flops [list $inst SDF${edge}x${drive}_ASAP7_75t_$vt]
    }
  }

  # SDFH and SDFL have the plain flop's CLK, D and QN and add SE and SI, so
  # each flop is rebuilt under its own name; SI stays open until the stitch
  foreach entry $flops {
    lassign $entry inst twin_name
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "scan: no scan twin $twin_name"
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set nets {}
    foreach term {CLK D QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $term] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
      $group addInst $scan_flop
    }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan_flop setOrient $orient
      $scan_flop setLocation {*}$location
      $scan_flop setPlacementStatus $status
    }
  }

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|ASYNC)} $master]} {
      error "scan: $master [$inst getName] has no scan twin"
    }
  }
  puts "scan: [llength $flops] flops replaced by scan flops"
}

# the clock port that reaches a clock pin, through gates, buffers and inverters
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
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

# follow a chain end through port buffers to the net that logic should use
proc scan_inner_net {net direction} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      if {$direction eq "in" && [$iterm isInputSignal]} {
        set next [[$inst findITerm Y] getNet]
      }
      if {$direction eq "out" && [$iterm isOutputSignal]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return $net
    }
    set net $next
  }
  return $net
}

proc scan_stitch {} {
  set block [ord::get_db_block]
  set chains {clk {0 21} axil_clk {22 23}}

  set domains {}
  set roots {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set key [$clock_net getName]
    if {![dict exists $roots $key]} {
      dict set roots $key [scan_clock_root $clock_net]
    }
    set root [dict get $roots $key]
    if {![dict exists $chains $root]} {
      error "scan: [$inst getName] is clocked from '$root', which has no chains"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $root [list $inst $x $y]
  }

  dict for {clock range} $chains {
    lassign $range first last
    set count [expr {$last - $first + 1}]
    set flops [lsort -integer -index 2 [dict get $domains $clock]]
    set total [llength $flops]
    if {$total > 400 * $count} {
      error "scan: $total flops on $clock exceed $count chains of 400"
    }

    # equal bands from south to north, each stitched from west to east
    for {set chain 0} {$chain < $count} {incr chain} {
      set index [expr {$first + $chain}]
      set begin [expr {($chain * $total) / $count}]
      set end [expr {(($chain + 1) * $total) / $count - 1}]
      set members [lsort -integer -index 1 [lrange $flops $begin $end]]

      set net [scan_inner_net [scan_port_net "scan_in\[$index\]"] in]
      foreach member $members {
        set inst [lindex $member 0]
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "scan_chain_${index}_[$inst getName]"]
          $output connect $net
        }
      }

      # the port was tied low until now
      set port_net [scan_port_net "scan_out\[$index\]"]
      set inner [scan_inner_net $port_net out]
      set sink [$block findBTerm "scan_out\[$index\]"]
      if {$inner ne $port_net} {
        foreach iterm [$inner getITerms] {
          if {[$iterm isInputSignal]} {
            set sink $iterm
          }
        }
      }
      set tie_net [$sink getNet]
      $sink disconnect
      $sink connect $net
      if {[llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] <= 1} {
        foreach iterm [$tie_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
      }
      puts "scan: chain $index on $clock, [llength $members] flops"
    }
  }
}

# this file serves two hooks: before placement it swaps the flops, and once
# they are placed it stitches them
set scan_block [ord::get_db_block]
set scan_placed 0
foreach inst [$scan_block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set scan_placed [$inst isPlaced]
    break
  }
}
if {$scan_placed} {
  scan_stitch
} else {
  scan_replace
}
