# Sourced by the clock tree hook once the tree is built, the chains are
# stitched again and the constraints are read. Input port registers on clk
# are moved ahead of the tree's mean, and each chain's last flop to a leaf
# near it. Input delays are given at the mean arrival, so a register clocked
# after it needs hold buffers on its port path (about five on each bit of
# dac_in and s_bin_tdata in the first layouts), while the setup side of
# those paths has 470 ps or more to spare.
set port_block [ord::get_db_block]
set port_units [expr {double([$port_block getDbUnitsPerMicron])}]

# late rising arrival, in ps: the slow corner's, since it is the latest;
# the search runs only as far as the pin
proc port_arrival {pin_name} {
  set time [get_property [get_pins $pin_name] arrival_max_rise]
  if {$time eq "" || ![string is double $time]} {
    error "port clocks: no arrival at $pin_name"
  }
  return $time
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

# a leaf of the clk tree itself, not one behind a clock gate, nor a branch
# net, which drives buffers that drive something
proc port_is_clk_leaf {net} {
  global port_roots
  set driver [port_driver $net]
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    # the tree builder's dummy loads drive nothing
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
        return 0
      }
    }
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

# registers that drive an output port through logic alone, the last flops
# of the scan chains among them
set output_registers {}
foreach bterm [$port_block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set frontier [list [$bterm getNet]]
  set seen {}
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      set inst [port_driver $net]
      if {$inst eq "" || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        if {[port_is_clk_leaf [port_clock_leaf $inst]]} {
          dict set output_registers [$inst getName] [$bterm getName]
        }
        continue
      }
      if {[[$inst getMaster] getType] eq "BLOCK" || [string match ICG* $master]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
    set frontier $next
  }
}

# Leaves of port registers that the tree put late are taken off their
# parent in groups. The late leaves of one parent get a BUFx12 of their own
# from the net above the parent (a copy of the parent that drives only them)
# or from the net above that (one level fewer), placed beside the buffer
# that the source net drives. A buffer a leaf, as in run sixth_pass, loaded
# the net above with up to 15 long wires, which made most of those leaves
# later, not earlier, and a group buffer placed among its leaves made other
# port leaves of the same branch up to 25 ps later.
# A leaf of input registers is late after the mean, since their input delays
# are given at the mean; any other port leaf after 15 ps. Each group takes
# the source that brings its leaves nearest 8 ps ahead of the mean, within
# 27 ps ahead and 15 ps after it, or stays.
proc port_leaf_offset {leaf mean} {
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match SDF* [[$inst getMaster] getName]]} {
      return [expr {[port_arrival [$inst getName]/CLK] - $mean}]
    }
  }
  error "port clocks: no register on [$leaf getName]"
}
proc port_update {} {
  estimate_parasitics -placement
}

set port_leaves {}
dict for {name port} $port_registers {
  dict set port_leaves [[port_clock_leaf [$port_block findInst $name]] getName] input
}
dict for {name port} $output_registers {
  set leaf_name [[port_clock_leaf [$port_block findInst $name]] getName]
  if {![dict exists $port_leaves $leaf_name]} {
    dict set port_leaves $leaf_name output
  }
}
set groups {}
dict for {leaf_name kind} $port_leaves {
  set leaf [$port_block findNet $leaf_name]
  set offset [port_leaf_offset $leaf $mean]
  if {$offset <= ($kind eq "input" ? 0 : 15)} {
    continue
  }
  set leaf_buffer [port_driver $leaf]
  set parent [port_driver [[$leaf_buffer findITerm A] getNet]]
  if {$parent eq "" || ![regexp {^BUF} [[$parent getMaster] getName]]} {
    continue
  }
  dict lappend groups [$parent getName] [list $leaf_name $leaf_buffer $offset]
}
puts "port clocks: [dict size $port_registers] input and [dict size $output_registers] output registers on [dict size $port_leaves] leaves, [dict size $groups] groups of late leaves"

set ::port_block $port_block
set ::port_group_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set ::port_index 0
# source 1: the net above the parent; 2: the net above the parent's parent
proc port_group_apply {parent_name members level} {
  set port_block $::port_block
  set anchor [$port_block findInst $parent_name]
  set source [[$anchor findITerm A] getNet]
  if {$level == 2} {
    set anchor [port_driver $source]
    if {$anchor eq "" || ![regexp {^BUF} [[$anchor getMaster] getName]]} {
      return ""
    }
    set source [[$anchor findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $port_block $::port_group_master clkbuf_port_$::port_index]
  set net [odb::dbNet_create $port_block clknet_port_$::port_index]
  incr ::port_index
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  foreach member $members {
    set pin [[lindex $member 1] findITerm A]
    $pin disconnect
    $pin connect $net
  }
  # beside the buffer that the source net already reaches, so that the net
  # high in the tree gains no long wire, and the new buffer drives the wire
  # to the leaves
  set box [$anchor getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return [list $buffer $net]
}
proc port_group_revert {parent_name members applied} {
  set port_block $::port_block
  lassign $applied buffer net
  set parent_net [[[$port_block findInst $parent_name] findITerm A] getNet]
  set parent_out [[[$port_block findInst $parent_name] findITerm Y] getNet]
  foreach member $members {
    set pin [[lindex $member 1] findITerm A]
    $pin disconnect
    $pin connect $parent_out
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# The groups are tried one at a time, latest first, each with every earlier
# choice in place, since each new buffer loads a net high in the tree: tried
# all at once, the groups' choices made other port leaves up to 30 ps later.
# The net above the parent takes about 35 ps off, the one above that about
# 70; the second is tried where the first leaves the group more than 15 ps
# late. A source is kept only if its leaves then lie within 27 ps either
# side of the mean and at least 5 ps earlier than before, and no other port
# leaf lies further from the mean than 30 ps, or 2 ps further than before
# where it already did. The first source stands where the second fails.
proc port_leaf_offsets {mean} {
  set offsets {}
  dict for {leaf_name kind} $::port_leaves {
    dict set offsets $leaf_name [port_leaf_offset [$::port_block findNet $leaf_name] $mean]
  }
  return $offsets
}
set ::port_leaves $port_leaves
set order {}
dict for {parent_name members} $groups {
  set high -inf
  foreach member $members {
    set high [expr {max($high, [lindex $member 2])}]
  }
  lappend order [list $parent_name $high]
}
set offsets [port_leaf_offsets $mean]
set start_offsets $offsets
foreach entry [lsort -real -decreasing -index 1 $order] {
  lassign $entry parent_name before_high
  set members [dict get $groups $parent_name]
  set kept ""
  set tried {}
  set fallback ""
  foreach level {1 2} {
    set done [port_group_apply $parent_name $members $level]
    if {$done eq ""} {
      break
    }
    port_update
    set trial_mean [port_mean]
    set trial [port_leaf_offsets $trial_mean]
    set low inf
    set high -inf
    foreach member $members {
      set offset [dict get $trial [lindex $member 0]]
      set low [expr {min($low, $offset)}]
      set high [expr {max($high, $offset)}]
    }
    set harmed ""
    dict for {leaf_name offset} $trial {
      set old [dict get $offsets $leaf_name]
      if {abs($offset) > max(30, abs($old) + 2)} {
        set harmed [format "%s %.1f" $leaf_name $offset]
      }
    }
    lappend tried [format "level %d %.1f to %.1f%s" $level $low $high [expr {$harmed eq "" ? "" : ", $harmed"}]]
    set feasible [expr {$low >= -27 && $high <= 27 && $high <= $before_high - 5 && $harmed eq ""}]
    if {$feasible && $high <= 15} {
      set kept $level
    } elseif {$feasible && $level == 1} {
      # still late: the level above may do better, else this one stands
      set fallback [list $level $low $high]
    }
    if {$kept ne ""} {
      set mean $trial_mean
      set offsets $trial
      puts [format "port clocks: %d leaves of %s on %s from %d level(s) above, %.1f to %.1f ps from the mean, up to %.1f before (tried %s)" \
        [llength $members] $parent_name [[lindex $done 0] getName] $level $low $high $before_high [join $tried "; "]]
      break
    }
    port_group_revert $parent_name $members $done
    # a group already early, or harming another, goes no higher
    if {$low < -27 || $harmed ne ""} {
      break
    }
  }
  if {$kept eq "" && $fallback ne ""} {
    lassign $fallback level low high
    set done [port_group_apply $parent_name $members $level]
    port_update
    set mean [port_mean]
    set offsets [port_leaf_offsets $mean]
    set kept $level
    puts [format "port clocks: %d leaves of %s on %s from %d level(s) above, %.1f to %.1f ps from the mean, up to %.1f before (tried %s)" \
      [llength $members] $parent_name [[lindex $done 0] getName] $level $low $high $before_high [join $tried "; "]]
  }
  if {$kept eq ""} {
    puts [format "port clocks: %d leaves of %s stay, up to %.1f ps after the mean (tried %s)" [llength $members] $parent_name $before_high [join $tried "; "]]
  }
}
port_update
set mean [port_mean]

# what the port leaves came to
set worst_leaf ""
set worst 0
set late_inputs 0
dict for {leaf_name kind} $port_leaves {
  set offset [port_leaf_offset [$port_block findNet $leaf_name] $mean]
  puts [format "port clocks: %s (%s) %.1f ps from the mean, %.1f before" $leaf_name $kind $offset [dict get $start_offsets $leaf_name]]
  if {$kind eq "input" && $offset > 0} {
    incr late_inputs
  }
  if {abs($offset) > abs($worst)} {
    set worst $offset
    set worst_leaf $leaf_name
  }
}
puts [format "port clocks: clk mean %.1f ps; port leaves at most %.1f ps from it (%s); %d leaves of input registers after it" $mean $worst $worst_leaf $late_inputs]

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
