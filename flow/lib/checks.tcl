source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]

set block [ord::get_db_block]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc microns {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# constraints
# read_sdc only warns when a name matches nothing, so every warning while the
# SDC is read counts as a failure here
if {[catch {set sdc_log [with_output_to_variable sdc_text { read_sdc $::env(CHECK_SDC) }]} message]} {
  fail "sdc: $message"
} elseif {[regexp -nocase {warning|error} $sdc_text]} {
  fail "sdc: [string trim $sdc_text]"
}

set setup_log [with_output_to_variable setup_text {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}]
if {[string trim $setup_text] ne ""} {
  fail "check_setup: [string trim $setup_text]"
}

# macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  fail "macros: none found"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  if {$status ni {FIRM LOCKED PLACED}} {
    fail "macro $name: status $status"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name: outside the core at ([microns [$box xMin]], [microns [$box yMin]])"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    fail "macro $name: origin ([microns $x], [microns $y]) is off the manufacturing grid"
  }
  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}

# cells, after legalizing a copy in memory, since global placement leaves
# cells off the rows
if {[catch {
  detailed_placement
  set placement_log [with_output_to_variable placement_text { check_placement -verbose }]
} message]} {
  fail "check_placement: $message"
}

set covered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMin] < [$macro_box xMax] && [$macro_box xMin] < [$box xMax] &&
        [$box yMin] < [$macro_box yMax] && [$macro_box yMin] < [$box yMax]} {
      incr covered
      if {$covered <= 5} {
        fail "macro [$macro getName] covers [$inst getName]"
      }
    }
  }
}
if {$covered > 5} {
  fail "macros cover [expr {$covered - 5}] more cells"
}

# supplies
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "supply: [expr {$unconnected - 10}] more supply pins unconnected"
}
# every macro's M4 supply pins are joined from the M5 straps
foreach inst $macros {
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set vias 0
    set supply [$block findNet $net]
    if {$supply eq "NULL"} {
      fail "supply: no net $net"
      continue
    }
    foreach swire [$supply getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M4" &&
            [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
            [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      fail "supply: no M4 to M5 via of $net over macro [$inst getName]"
    }
  }
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}

set report [open $::env(REPORTS_DIR)/checks.txt w]
if {[llength $failures] == 0} {
  puts $report "checks: pass"
  close $report
  close [open $::env(REPORTS_DIR)/checks.pass w]
  puts "checks: pass"
} else {
  puts $report [join $failures \n]
  close $report
  puts "checks: [llength $failures] failed"
  exit 1
}
