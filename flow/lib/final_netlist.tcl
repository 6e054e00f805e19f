# the netlist without taps, end caps and fillers, as the flow's own 6_final.v
read_db $::env(RESULTS_DIR)/6_final.odb

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master isEndCap] || [$master getType] in {CORE_WELLTAP CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
} else {
  set netlist $::env(RESULTS_DIR)/6_final.v
}
write_verilog -remove_cells $physical $netlist
puts "final_netlist: PASS"
