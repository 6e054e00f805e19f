# Both clock tree hooks source this file. The tree builder puts the store
# macros on a macro tree of their own, clocked well ahead of the registers,
# so their clock pins are taken off before the tree and each is hung on the
# nearest register leaf of its own clock after it.
set block [ord::get_db_block]

if {![info exists ::store_clock_pins]} {
  set ::store_clock_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set pin [$inst findITerm clk]
      lappend ::store_clock_pins [list $pin [[$pin getNet] getName]]
      $pin disconnect
    }
  }

  # the platform's clock wire (51 ohm/um) is far above M5's
  set_wire_rc -clock -layer M5
  return
}

# store clocks onto the register tree
proc clock_root {net} {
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

set leaves {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    dict lappend leaves [clock_root $net] [list $net {*}[$inst getLocation]]
  }
}
foreach entry $::store_clock_pins {
  lassign $entry pin root
  lassign [[$pin getInst] getLocation] x y
  set best ""
  set distance inf
  foreach leaf [dict get $leaves $root] {
    lassign $leaf net leaf_x leaf_y
    set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $net
    }
  }
  $pin connect $best
  puts "clock: [[$pin getInst] getName] on [$best getName]"
}

# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
