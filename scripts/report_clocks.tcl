set root [file normalize [file dirname [info script]]/..]
set results $root/build/rutland_jdc/results
set failures {}

proc fail {message} {
  lappend ::failures "FAIL $message"
  puts "FAIL $message"
}

# A run that stops early must leave no old report behind.
set report_file [expr {[info exists ::env(CLOCKS_REPORT)] ? $::env(CLOCKS_REPORT) : "$root/build/rutland_jdc/reports/clocks.rpt"}]
file delete $report_file

# inputs
set inputs [list \
  odb [expr {[info exists ::env(ROUTED_ODB)] ? $::env(ROUTED_ODB) : "$results/6_final.odb"}] \
  sdc [expr {[info exists ::env(ROUTED_SDC)] ? $::env(ROUTED_SDC) : "$root/constraints/rutland_jdc_func.sdc"}] \
  spef [expr {[info exists ::env(ROUTED_SPEF)] ? $::env(ROUTED_SPEF) : "$results/6_final.spef"}]]
dict for {kind path} $inputs {
  if {![file isfile $path]} {
    puts "FAIL no $kind file $path"
    exit 1
  }
}
set taps [expr {[info exists ::env(TAPS)] ? $::env(TAPS) : 2}]

# libraries, as the flow reads them for its two corners
# The warnings are muted because the platform's SS and FF views differ in a
# few arcs, and the macro's one view is read for both corners.
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set sram [expr {$taps == 3 ? "fakeram7_256x256" : "fakeram_256x128"}]
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/$sram.lib
}

# layout and constraints, functional mode after the tree
read_db [dict get $inputs odb]
foreach corner {slow fast} {
  read_spef -corner $corner [dict get $inputs spef]
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc [dict get $inputs sdc]
set_propagated_clock [all_clocks]

# The SDC's set_load reaches the loaded nets only once the SPEF is read again.
foreach corner {slow fast} {
  read_spef -corner $corner [dict get $inputs spef]
}

# late arrival of the rising edge at every register and macro clock pin
# The path iterators read what the full update of report_worst_slack leaves.
# Each path's tag gives its corner, transition, clock and clock edge (as in
# "4 slow ^max clk ^ (clock prop) ..."), and arrivals of an ideal clock are
# not counted.
report_worst_slack -max -digits 1
set clock_pins [all_registers -clock_pins]
set arrivals {}
set missing {}
foreach pin $clock_pins {
  set name [get_full_name $pin]
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\d+ (\S+) \^max (\S+) \^ \(clock (\S+)\)} [$path tag] -> corner clock kind]} {
      continue
    }
    if {$kind ne "prop"} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {![dict exists $found $corner] || $time > [lindex [dict get $found $corner] 1]} {
      dict set found $corner [list $clock $time]
    }
  }
  $paths finish
  foreach corner {slow fast} {
    if {![dict exists $found $corner]} {
      lappend missing "$name ($corner)"
    }
  }
  dict set arrivals $name $found
}
if {[llength $missing]} {
  fail "[llength $missing] clock pins without a propagated arrival, for example [lrange $missing 0 4]"
}

# registers and macros of each clock
set macros {}
set registers {}
foreach pin $clock_pins {
  set name [get_full_name $pin]
  set macro [string match fakeram* [get_property [$pin instance] ref_name]]
  if {$macro} {
    lappend macros $name
  }
  dict for {corner entry} [dict get $arrivals $name] {
    lassign $entry clock time
    if {!$macro} {
      dict lappend registers $clock,$corner $time
    }
  }
}
if {[llength $macros] != 6} {
  fail "[llength $macros] SRAM macro clock pins, not 6"
}

# OpenSTA's skew for each clock, corner and check
# Every line of the report must be read, so that a changed format fails
# rather than leaving a figure out.
set sta_skew {}
foreach corner {slow fast} {
  foreach check {setup hold} {
    sta::redirect_string_begin
    report_clock_skew -$check -corner $corner -digits 2
    set text [sta::redirect_string_end]
    set clock ""
    foreach line [split $text \n] {
      if {[regexp {^\s*$} $line] || [regexp {^-+$} $line]} {
        continue
      } elseif {[regexp {^Clock (\S+)$} $line -> clock]} {
        continue
      } elseif {[regexp {^\s*-?[\d.]+ (source latency|target latency|clock uncertainty|CRPR)( |$)} $line]} {
        continue
      } elseif {$clock ne "" && [regexp "^\\s*(-?\[\\d.\]+) $check skew\$" $line -> value]} {
        dict set sta_skew $clock,$corner,$check $value
      } else {
        fail "report_clock_skew -$check -corner $corner: unread line '$line'"
      }
    }
  }
}

# table of the clocks
set rows {}
set range {}
foreach clock {clk axil_clk} {
  if {![llength [get_clocks -quiet $clock]]} {
    fail "clock $clock not defined"
    continue
  }
  foreach corner {slow fast} {
    if {![dict exists $registers $clock,$corner]} {
      fail "$clock: no register arrivals at $corner"
      continue
    }
    set times [dict get $registers $clock,$corner]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set range $clock,$corner [list $low $high]
    set figures {}
    foreach check {setup hold} {
      if {[dict exists $sta_skew $clock,$corner,$check]} {
        lappend figures [dict get $sta_skew $clock,$corner,$check]
      } else {
        lappend figures -
        fail "$clock: report_clock_skew gave no $check skew at $corner"
      }
    }
    lappend rows [list $clock $corner [llength $times] $low $mean $high [expr {$high - $low}] {*}$figures]
  }
}

# every macro within its own clock's register range
set macro_rows {}
foreach name [lsort $macros] {
  set row [list $name -]
  foreach corner {slow fast} {
    if {![dict exists $arrivals $name $corner]} {
      lappend row -
      continue
    }
    lassign [dict get $arrivals $name $corner] clock time
    lset row 1 $clock
    lappend row [format %.1f $time]
    if {![dict exists $range $clock,$corner]} {
      fail "$name: no registers of $clock to compare with at $corner"
      continue
    }
    lassign [dict get $range $clock,$corner] low high
    if {$time < $low || $time > $high} {
      fail [format "%s: %.1f ps at %s, outside the %s registers' %.1f to %.1f ps" $name $time $corner $clock $low $high]
    }
  }
  lappend macro_rows $row
}

# report
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "# written by scripts/report_clocks.tcl"
dict for {kind path} $inputs {
  puts $report "# $kind $path"
}
puts $report "# Late arrival of the rising edge at the clock pins, counted from the clock port. Skew is max_ps - min_ps over the registers."
puts $report "# sta_setup and sta_hold are the report_clock_skew figures, which include uncertainty, CRPR and the clock gate pins."
puts $report ""
set format "%-9s %-6s %9s %8s %8s %8s %8s %10s %10s"
puts $report [format $format clock corner registers min_ps mean_ps max_ps skew_ps sta_setup sta_hold]
foreach row $rows {
  lassign $row clock corner count low mean high skew setup hold
  puts $report [format $format $clock $corner $count [format %.1f $low] [format %.1f $mean] [format %.1f $high] [format %.1f $skew] $setup $hold]
}
puts $report ""
set format "%-58s %-9s %8s %8s"
puts $report [format $format macro_clock_pin clock slow_ps fast_ps]
foreach row $macro_rows {
  puts $report [format $format {*}$row]
}
puts $report ""
foreach line $failures {
  puts $report $line
}
puts $report [expr {[llength $failures] ? "FAIL" : "PASS"}]
close $report
puts [exec cat $report_file]
if {[llength $failures]} {
  puts "report_clocks: FAIL, [llength $failures] failures, see $report_file"
  exit 1
}
puts "report_clocks: PASS"
