# The tree builder can leave a register on a net that also drives the
# buffers of the next level, where the wire spans the whole branch. One such
# register of the sequencer's gated tree saw an 82 ps clock slew at TT,
# against sign-off's 60 ps. Each one moves to the nearest leaf of its own
# branch's tree, except the last flops of the scan chains, which
# port_clocks.tcl may have hung on a branch on purpose, and the spares.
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

# a flop whose output reaches a port through buffers alone
proc leaf_registers_drives_port {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set frontier [list [$iterm getNet]]
    for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
      set next {}
      foreach net $frontier {
        if {[llength [$net getBTerms]]} {
          return 1
        }
        foreach sink [$net getITerms] {
          set cell [$sink getInst]
          if {[$sink isInputSignal] && [regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
            lappend next [[$cell findITerm Y] getNet]
          }
        }
      }
      set frontier $next
    }
  }
  return 0
}

proc leaf_registers_move {} {
  set block [ord::get_db_block]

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
      dict lappend leaves [leaf_registers_root $net] $driver
    }
  }

  set moved {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    if {$net eq "NULL" || ![dict exists $branches [$net getName]] || [leaf_registers_drives_port $inst]} {
      continue
    }
    set root [leaf_registers_root $net]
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
