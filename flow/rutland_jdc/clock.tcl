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

# Each macro gets a buffer of its own beside its clock pin, driven from the
# net one level above the nearest leaf buffer of its clock, so that it is
# clocked near the earliest registers. Read data leaves a macro 218 ps after
# its clock, and its inputs come from registers, so the early edge goes to
# the read paths and to the macros' input hold. The pin's 25 fF hung straight
# on a leaf slowed that leaf, and three macros on one leaf were clocked
# 250 ps after the registers. The buffer is a BUFx4, since a BUFx8 there
# clocked the macros 0.2 to 3.1 ps before the earliest register at SS, and
# a BUFx4 on the same wires 14 ps after it.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaves [clock_root $net] [$iterm getInst] 1
    }
  }
}

set store_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
foreach entry $::store_clock_pins {
  lassign $entry pin root
  lassign [$pin getAvgXY] found x y
  set best ""
  set distance inf
  foreach leaf [dict keys [dict get $leaves $root]] {
    set box [$leaf getBBox]
    set d [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $leaf
    }
  }
  set source [[$best findITerm A] getNet]
  set parent ""
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(BUF|CLKBUF)} [[[$iterm getInst] getMaster] getName]]} {
      set parent [$iterm getInst]
    }
  }
  if {$parent ne ""} {
    set source [[$parent findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $store_buffer clkbuf_store_$index]
  [$buffer findITerm A] connect $source
  set net [odb::dbNet_create $block clknet_store_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "clock: [[$pin getInst] getName] from [$source getName], above [$best getName] [format %.1f [expr {$distance / double([$block getDbUnitsPerMicron])}]] um away"
  incr index
}
source [file join [file dirname [info script]] .. lib scan_order.tcl]
global_connect

# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
