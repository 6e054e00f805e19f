set root [file normalize [file dirname [info script]]/..]
set results $root/build/rutland_jdc/results
set failures {}

proc fail {message} {
  lappend ::failures "FAIL $message"
  puts "FAIL $message"
}

# A run that stops early must leave no old report behind.
set report_file [expr {[info exists ::env(LOOPS_REPORT)] ? $::env(LOOPS_REPORT) : "$root/build/rutland_jdc/reports/loops.rpt"}]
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

# loops: name, start registers, end registers
# Wildcards do not match the escaped brackets of the flat names, so the
# accumulator bits are sorted by name.
set groups {}
foreach cell [get_cells -quiet u_core.u_datapath.u_accumulators.term*accumulate*total*] {
  if {[regexp {\.term\[(\d+)\]\.accumulate\[(\d+)\]\.total\[} [get_full_name $cell] -> lane part]} {
    dict lappend groups $lane,$part $cell
  }
}
set loops {}
for {set lane 0} {$lane < 2 * $taps} {incr lane} {
  foreach part {0 1} label {re im} {
    set registers [expr {[dict exists $groups $lane,$part] ? [dict get $groups $lane,$part] : {}}]
    lappend loops "accumulator lane $lane $label" $registers $registers
  }
}

set next_word [get_cells -quiet u_core.u_weight_regs.next_word*]
set next_gate [get_cells -quiet u_core.u_weight_regs.u_next_gate.u_icg]
set sweep_words [get_cells -quiet {u_core.u_sequencer.weight_word* u_core.u_sequencer.shifted_word* u_core.u_sequencer.round_bits*}]
set sweep_state [get_cells -quiet {u_core.u_sequencer.phase* u_core.u_sequencer.group* u_core.u_sequencer.subband* u_core.u_sequencer.sweep_active* u_core.u_sequencer.due*}]
lappend loops "bypass update data" $sweep_words $next_word
lappend loops "bypass update select" $sweep_state [concat $next_word $next_gate]

# not loops, but the sweep's two macro paths that the phases were split for
set weight_macros [get_cells -quiet u_core.weight_store*u_macro]
set gradient_macros [get_cells -quiet u_core.gradient_store*u_macro]
set shifted [get_cells -quiet {u_core.u_sequencer.shifted_word* u_core.u_sequencer.round_bits*}]
lappend loops "sweep capture" $gradient_macros $shifted
lappend loops "sweep write data" $sweep_words $weight_macros

if {[llength $next_word] != 64 * $taps} {
  fail "next-group weight register has [llength $next_word] bits, not [expr {64 * $taps}]"
}
if {[llength $sweep_words] != 132 * $taps} {
  fail "sweep word registers have [llength $sweep_words] bits, not [expr {132 * $taps}]"
}
if {[llength $weight_macros] != 3 || [llength $gradient_macros] != 3} {
  fail "found [llength $weight_macros] weight and [llength $gradient_macros] gradient macros, not 3 of each"
}
if {![llength $next_gate]} {
  fail "next-group clock gate u_core.u_weight_regs.u_next_gate.u_icg not found"
}

# worst path of each loop at SS
set rows {}
foreach {name from to} $loops {
  if {![llength $from] || ![llength $to]} {
    fail "$name: registers not found"
    continue
  }
  set ends [find_timing_paths -from $from -to $to -corner slow -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fail "$name: no constrained path"
    continue
  }
  set end [lindex $ends 0]
  if {[$end is_unconstrained]} {
    fail "$name: worst path is unconstrained"
    continue
  }

  # each accumulator bit and each next-group bit ends a constrained path
  if {$name ne "bypass update select"} {
    set reached {}
    foreach other $ends {
      dict set reached [get_full_name [[get_property $other endpoint] instance]] 1
    }
    if {[dict size $reached] != [llength $to]} {
      fail "$name: [expr {[llength $to] - [dict size $reached]}] of [llength $to] registers have no constrained path"
    }
  }

  set depth 0
  foreach point [get_property $end points] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr depth
    }
  }
  set slack [get_property $end slack]
  lappend rows [list $name [llength $to] $slack [sta::time_sta_ui [$end data_arrival_time]] [expr {$depth - 1}] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  if {$slack < 0} {
    fail "$name: slack [format %.1f $slack] ps at SS"
  }
}

# report
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "# written by scripts/report_loops.tcl"
dict for {kind path} $inputs {
  puts $report "# $kind $path"
}
puts $report "# Setup at the slow corner (SS). Arrival counts from the clock edge at the port, and depth counts every cell between the registers."
puts $report ""
set format "%-26s %5s %9s %9s %6s  %s -> %s"
puts $report [format $format path regs slack_ps arrival depth startpoint endpoint]
foreach row $rows {
  lassign $row name count slack arrival depth start finish
  puts $report [format $format $name $count [format %.1f $slack] [format %.1f $arrival] $depth $start $finish]
}
puts $report ""
foreach line $failures {
  puts $report $line
}
puts $report [expr {[llength $failures] ? "FAIL" : "PASS"}]
close $report
puts [exec cat $report_file]
if {[llength $failures]} {
  puts "report_loops: FAIL, [llength $failures] failures, see $report_file"
  exit 1
}
puts "report_loops: PASS"
