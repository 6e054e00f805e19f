# Both clock tree hooks source this file. The tree builder puts the store
# macros on a macro tree of their own, clocked well ahead of the registers.
# Each macro's clock comes from a clock gate of its own beside the macro, so
# the gate's clock pin is taken off before the tree, and each gate is hung
# on the nearest register leaf of its own clock after it.
set block [ord::get_db_block]

proc store_gate {macro} {
  set net [[$macro findITerm clk] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
      if {![string match ICG* [[$gate getMaster] getName]]} {
        error "clock: [$macro getName] is clocked by [$gate getName], not by a clock gate"
      }
      return $gate
    }
  }
  error "clock: the clock pin of [$macro getName] has no driver"
}

# The gates drive the macros' 25 fF clock pins. An ICGx1 there took 143 ps
# at SS with a 294 ps slew, past the macro's 227 ps limit, and an ICGx3 is
# within 2 ps of the BUFx4 that drove each pin before.
set store_gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
if {$store_gate_master eq "NULL"} {
  error "clock: no ICGx3_ASAP7_75t_L"
}

if {![info exists ::store_clock_pins]} {
  set ::store_clock_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set gate [store_gate $inst]
      $gate swapMaster $store_gate_master
      set pin [$gate findITerm CLK]
      lappend ::store_clock_pins [list $pin [[$pin getNet] getName] [$inst findITerm clk]]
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

# Each macro's clock gate stands beside the macro's clock pin and takes its
# clock from the net one level above the nearest leaf buffer of its clock,
# so that the macro is clocked near the earliest registers. Read data leaves
# a macro 218 ps after its clock, and its inputs come from registers, so the
# early edge goes to the read paths and to the macros' input hold. The
# macro's pin hung straight on a leaf slowed that leaf, and three macros on
# one leaf were clocked 250 ps after the registers. The gate takes the place
# of the BUFx4 that drove each macro's pin before the stores were gated.
# Spare flops are left out, since the builder may hang one on a branch, and
# a gate hung above that branch clocked its macro 13 ps before the earliest
# register (run sixth_pass).
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaves [clock_root $net] [$iterm getInst] 1
    }
  }
}

set index 0
foreach entry $::store_clock_pins {
  lassign $entry pin root macro_pin
  lassign [$macro_pin getAvgXY] found x y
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
  set gate [$pin getInst]
  $pin connect $source
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts "clock: [[$macro_pin getInst] getName] gated by [$gate getName] from [$source getName], above [$best getName] [format %.1f [expr {$distance / double([$block getDbUnitsPerMicron])}]] um away"
  incr index
}
source [file join [file dirname [info script]] .. lib scan_order.tcl]
global_connect

# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] .. lib port_clocks.tcl]
repair_timing_helper
detailed_placement
check_placement -verbose
