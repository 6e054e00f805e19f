# usage: openroad -no_init -exit scripts/hold_buffers.tcl, with ROUTED_ODB set
set odb [expr {[info exists ::env(ROUTED_ODB)] ? $::env(ROUTED_ODB) : "[file dirname [info script]]/../build/rutland_jdc/results/6_final.odb"}]
if {![file isfile $odb]} {
  puts "FAIL no database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]

# Hold buffers are those that the hold repairs name, in the flow (hold*) and
# in the ECO (eco_hold_*). Each is counted by the endpoints that it reaches
# through combinational cells, and a buffer on a path from an input port is
# counted apart from the other functional ones.
proc reach {net depth} {
  global seen
  set classes {}
  if {[dict exists $seen [$net getId]] || $depth > 24} {
    return $classes
  }
  dict set seen [$net getId] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] eq "BLOCK"} {
      dict set classes sram 1
    } elseif {[regexp {^(SDF|DFF|ICG|DLL|DHL)} $name]} {
      dict set classes [expr {[[$iterm getMTerm] getName] eq "SI" ? "scan" : "functional"}] 1
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach class [dict keys [reach [$output getNet] [expr {$depth + 1}]]] {
            dict set classes $class 1
          }
        }
      }
    }
  }
  if {[llength [$net getBTerms]]} {
    dict set classes functional 1
  }
  return $classes
}

proc from_port {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

set counts {scan 0 sram 0 "input port" 0 functional 0 mixed 0}
set total 0
foreach inst [$block getInsts] {
  if {![regexp {^(hold|eco_hold_)[0-9]+$} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    puts "FAIL [$inst getName] drives no net"
    exit 1
  }
  set seen {}
  set classes [dict keys [reach $net 0]]
  if {$classes eq "functional" && [from_port $inst]} {
    dict incr counts "input port"
  } elseif {[llength $classes] == 1} {
    dict incr counts [lindex $classes 0]
  } elseif {[llength $classes] > 1} {
    dict incr counts mixed
  } else {
    puts "FAIL [$inst getName] reaches no endpoint"
    exit 1
  }
  incr total
}

set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    incr cells
  }
}
puts "hold buffers by endpoint class in $odb"
puts [format "%-12s %8s" class buffers]
dict for {class count} $counts {
  puts [format "%-12s %8d" $class $count]
}
puts [format "%-12s %8d (%.1f%% of %d cells without fill and taps)" total $total [expr {100.0 * $total / $cells}] $cells]
puts "hold_buffers: PASS"
