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
write_verilog -remove_cells $physical $::env(RESULTS_DIR)/6_final.v
