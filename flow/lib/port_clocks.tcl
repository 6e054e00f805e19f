# Sourced by the clock tree hook once the tree is built, the chains are
# stitched again and the constraints are read. Input port registers on clk
# are moved ahead of the tree's mean, and each chain's last flop to a leaf
# near it. Input delays are given at the mean arrival, so a register clocked
# after it needs hold buffers on its port path (about five on each bit of
# dac_in and s_bin_tdata in the first layouts), while the setup side of
# those paths has 470 ps or more to spare.
set port_block [ord::get_db_block]
set port_units [expr {double([$port_block getDbUnitsPerMicron])}]

# late rising arrival at the slow corner, in ps
proc port_arrival {pin_name} {
  set best ""
  set pin [get_pins $pin_name]
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\d+ slow \^max clk \^ \(clock prop\)} [$path tag]]} {
      set time [sta::time_sta_ui [$path arrival]]
      if {$best eq "" || $time > $best} {
        set best $time
      }
    }
  }
  $paths finish
  if {$best eq ""} {
    error "port clocks: no propagated clk arrival at $pin_name"
  }
  return $best
}

proc port_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc port_mean {} {
  set times {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {![string match fakeram* [get_property [$pin instance] ref_name]]} {
      lappend times [port_arrival [get_full_name $pin]]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc port_clock_leaf {inst} {
  return [[$inst findITerm CLK] getNet]
}

# a leaf of the clk tree itself, not one behind a clock gate
proc port_is_clk_leaf {net} {
  global port_roots
  set driver [port_driver $net]
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    return 0
  }
  if {![dict exists $port_roots [$net getName]]} {
    dict set port_roots [$net getName] [clock_root $net]
  }
  return [expr {[dict get $port_roots [$net getName]] eq "clk"}]
}
set ::port_roots {}

report_worst_slack -max -digits 1
set mean [port_mean]
puts [format "port clocks: clk mean %.1f ps at the slow corner" $mean]

# registers whose data input an input port reaches through logic alone
set port_registers {}
foreach bterm [$port_block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [regexp {^(clk|axil_clk|scan_en|scan_in)} [$bterm getName]]} {
    continue
  }
  set frontier [list [$bterm getNet]]
  set seen {}
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
          if {[[$iterm getMTerm] getName] eq "D" && [port_is_clk_leaf [port_clock_leaf $inst]]} {
            dict set port_registers [$inst getName] [$bterm getName]
          }
          continue
        }
        if {[[$inst getMaster] getType] eq "BLOCK" || [string match ICG* $master] || [dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
}

# Each leaf that holds mostly input registers gets a buffer of its own
# between its leaf buffer and the net above the leaf's parent, so that it
# skips the parent, which drives a long net to many leaves (about 45 ps at
# SS). A leaf whose registers then land more than 27 ps ahead of the mean,
# or less than 5 ps earlier than before, is put back.
set by_leaf {}
dict for {name port} $port_registers {
  set inst [$port_block findInst $name]
  dict lappend by_leaf [[port_clock_leaf $inst] getName] $inst
}
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set moved {}
set index 0
dict for {leaf_name registers} $by_leaf {
  set leaf [$port_block findNet $leaf_name]
  set sinks 0
  foreach iterm [$leaf getITerms] {
    if {![$iterm isOutputSignal]} {
      incr sinks
    }
  }
  if {2 * [llength $registers] < $sinks} {
    continue
  }
  set leaf_buffer [port_driver $leaf]
  set parent_net [[$leaf_buffer findITerm A] getNet]
  set parent [port_driver $parent_net]
  if {$parent eq "" || ![regexp {^BUF} [[$parent getMaster] getName]]} {
    continue
  }
  set before [port_arrival [[lindex $registers 0] getName]/CLK]
  set buffer [odb::dbInst_create $port_block $port_master clkbuf_port_$index]
  set net [odb::dbNet_create $port_block clknet_port_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$parent findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  set pin [$leaf_buffer findITerm A]
  $pin disconnect
  $pin connect $net
  set box [$leaf_buffer getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  dict set moved $index [list $leaf_name $leaf_buffer $parent_net $buffer $net $registers $before]
  incr index
}
estimate_parasitics -placement
report_worst_slack -max -digits 1
set mean_before $mean
set mean [port_mean]

set kept 0
set count 0
dict for {index entry} $moved {
  lassign $entry leaf_name leaf_buffer parent_net buffer net registers before
  set early inf
  set late -inf
  foreach register $registers {
    set time [expr {[port_arrival [$register getName]/CLK] - $mean}]
    set early [expr {min($early, $time)}]
    set late [expr {max($late, $time)}]
  }
  if {$early < -27 || $late > $before - $mean_before - 5} {
    set pin [$leaf_buffer findITerm A]
    $pin disconnect
    $pin connect $parent_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    puts [format "port clocks: %s put back, its %d registers %.1f to %.1f ps from the mean, %.1f before" $leaf_name [llength $registers] $early $late [expr {$before - $mean_before}]]
    continue
  }
  incr kept
  incr count [llength $registers]
  puts [format "port clocks: %s on clkbuf_port_%d, its %d registers %.1f to %.1f ps from the mean, %.1f before" $leaf_name $index [llength $registers] $early $late [expr {$before - $mean_before}]]
}
puts "port clocks: [dict size $port_registers] input registers, $count on $kept leaves moved ahead"
estimate_parasitics -placement
report_worst_slack -max -digits 1
set mean [port_mean]

# Chains end on whatever leaf the stitching reached last. A last flop more
# than 15 ps from the mean moves to the leaf nearest the mean among those
# whose buffer lies within 20 um. The net above its own leaf is no choice,
# since its wire spans the branch (64 ps of clock slew at TT in run
# sixth_pass, against sign-off's 60 ps).
set leaves {}
foreach inst [$port_block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set leaf [port_clock_leaf $inst]
    if {[port_is_clk_leaf $leaf] && ![dict exists $leaves [$leaf getName]]} {
      dict set leaves [$leaf getName] [expr {[port_arrival [$inst getName]/CLK] - $mean}]
    }
  }
}
for {set chain 0} {$chain < 22} {incr chain} {
  set sink [scan_order_last [$port_block findBTerm "scan_out\[$chain\]"]]
  set driver [port_driver [$sink getNet]]
  if {$driver eq "" || ![string match SDF* [[$driver getMaster] getName]]} {
    puts "port clocks: scan_out\[$chain\] is not driven by a flop"
    continue
  }
  set offset [expr {[port_arrival [$driver getName]/CLK] - $mean}]
  if {abs($offset) <= 15} {
    continue
  }
  # only within the flop's own tree, so that a gated flop stays gated
  set own_root [clock_root [[$driver findITerm CLK] getNet]]
  if {$own_root ne "clk"} {
    puts [format "port clocks: scan_out\[%d\] from %s stays %.1f ps from the mean, behind the clock gate of %s" $chain [$driver getName] $offset $own_root]
    continue
  }
  lassign [[$driver findITerm CLK] getAvgXY] found x y
  set best ""
  set best_offset $offset
  dict for {leaf_name leaf_offset} $leaves {
    set leaf_buffer [port_driver [$port_block findNet $leaf_name]]
    set box [$leaf_buffer getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / $port_units}]
    if {$distance <= 20 && abs($leaf_offset) < abs($best_offset)} {
      set best $leaf_name
      set best_offset $leaf_offset
    }
  }
  if {$best ne ""} {
    set pin [$driver findITerm CLK]
    $pin disconnect
    $pin connect [$port_block findNet $best]
    puts [format "port clocks: scan_out\[%d\] from %s, %.1f ps from the mean, moved to %s at %.1f ps" $chain [$driver getName] $offset $best $best_offset]
  } else {
    puts [format "port clocks: scan_out\[%d\] from %s stays %.1f ps from the mean" $chain [$driver getName] $offset]
  }
}
estimate_parasitics -placement
