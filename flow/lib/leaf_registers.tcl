# The tree builder can leave a register on a net that also drives the
# buffers of the next level, where the wire spans the whole branch. One such
# register of the sequencer's gated tree saw an 82 ps clock slew at TT,
# against sign-off's 60 ps. Each one moves to the nearest leaf of its own
# branch's tree, the spares aside. A register whose tree is not the one of
# its clock net in the synthesized netlist also moves to a leaf of its own
# tree.
proc leaf_registers_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CLKBUF|INV)} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [$net getName]
}

# the clock net of each register in the synthesized netlist, by name
# without escapes
proc leaf_registers_synthesized {netlist} {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  set clocks {}
  foreach {match name net} [regexp -all -inline {\n\s*(?:DFF|SDF)\S*\s+\\?(\S+)\s+\(\s*\.CLK\(\\?([^ )]+)\s*\)} $text] {
    dict set clocks $name $net
  }
  if {![dict size $clocks]} {
    error "leaf registers: no register found in $netlist"
  }
  return $clocks
}

proc leaf_registers_move {{netlist ""}} {
  set block [ord::get_db_block]
  set synthesized {}
  if {$netlist ne ""} {
    set synthesized [leaf_registers_synthesized $netlist]
  }

  # leaves: nets driven by a clock buffer that drive no clock buffer
  set leaves {}
  set branches {}
  foreach net [$block getNets] {
    set driver ""
    set buffers 0
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match clkbuf_* $name]} {
        incr buffers
      }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
      continue
    }
    if {$buffers} {
      dict set branches [$net getName] 1
    } else {
      dict lappend leaves [string map {\\ {}} [leaf_registers_root $net]] $driver
    }
  }

  set moved {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    set root [string map {\\ {}} [leaf_registers_root $net]]

    # a register hung on another tree than its own goes back to its own
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $synthesized $name] && [dict get $synthesized $name] ne $root} {
      puts "leaf registers: [$inst getName] is on the tree of $root, not [dict get $synthesized $name]"
      set root [dict get $synthesized $name]
    } elseif {![dict exists $branches [$net getName]]} {
      continue
    }
    if {![dict exists $leaves $root]} {
      error "leaf registers: [$inst getName] has no leaf of $root to move to"
    }
    lassign [$pin getAvgXY] found x y
    set best ""
    set distance inf
    foreach buffer [dict get $leaves $root] {
      set box [$buffer getBBox]
      set d [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$d < $distance} {
        set distance $d
        set best $buffer
      }
    }
    set leaf [[$best findITerm Y] getNet]
    $pin disconnect
    $pin connect $leaf
    lappend moved $net $leaf
    puts [format "leaf registers: %s from %s to %s, %.1f um away" [$inst getName] [$net getName] [$leaf getName] [expr {$distance / double([$block getDbUnitsPerMicron])}]]
  }
  return [lsort -unique $moved]
}
