# The ECO's own timing view of one mode at one corner, in a session of its
# own as sign-off times it: functional mode with scan_en held low, shift mode
# with it high, and the final report's parasitics. It lists the worst setup
# and hold and the slack through each spare cell that the ECO used.
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set results $::env(RESULTS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [lsort [glob $platform/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    read_liberty [lindex $files 0]
  }
}
read_liberty $platform/fakeram_256x128.lib
read_db $results/6_final.odb
read_spef $results/6_final.spef

set ::clock_tree_built 1
if {$mode eq "func"} {
  set ::SIGNOFF_MODE func
}
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set worst_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set worst_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "eco_timing: %s %s worst setup %.2f ps, worst hold %.2f ps" $mode $corner $worst_setup $worst_hold]

# slack through every used spare's output
set channel [open $results/eco1_spares.txt]
set spares [split [string trim [read $channel]] \n]
close $channel
foreach line $spares {
  lassign $line name master
  set pin [get_pins -quiet $name/[expr {[string match SDF* $master] ? "QN" : "Y"}]]
  if {$pin eq ""} {
    error "eco_timing: no output pin on $name"
  }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts [format "eco_timing: %-22s setup %9s hold %9s" $name $setup $hold]
}
foreach line $spares {
  lassign $line name master
  if {[string match SDF* $master]} {
    set pin [get_pins $name/D]
    puts [format "eco_timing: %-22s D setup %9s hold %9s" $name [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}
report_checks -path_delay max -through [get_pins -of_objects [get_cells [lmap line $spares {lindex $line 0}]] -filter "direction==output"] -digits 1 -group_path_count 3 -endpoint_path_count 1
report_checks -path_delay min -through [get_pins -of_objects [get_cells [lmap line $spares {lindex $line 0}]] -filter "direction==output"] -digits 1 -group_path_count 3 -endpoint_path_count 1
puts "eco_timing: PASS $mode $corner"
