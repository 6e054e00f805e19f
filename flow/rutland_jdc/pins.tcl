set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_left [expr {[$die xMin] / double($dbu)}]
set ::die_bottom [expr {[$die yMin] / double($dbu)}]
set ::die_right [expr {[$die xMax] / double($dbu)}]
set ::die_top [expr {[$die yMax] / double($dbu)}]

# track offset and pitch, in um
set ::tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}

proc on_track {layer position} {
  lassign [dict get $::tracks $layer] offset pitch
  return [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
}

proc bus_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc place_row {names layers side start pitch} {
  set position $start
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set at [on_track $layer $position]
    switch $side {
      west  { set location [list $::die_left $at];  set size {0.2 0.032} }
      east  { set location [list $::die_right $at]; set size {0.2 0.032} }
      north { set location [list $at $::die_top];   set size {0.032 0.2} }
      south { set location [list $at $::die_bottom]; set size {0.032 0.2} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
    incr index
  }
  return $position
}

# macro tops and bottoms, from the floorplan
set south_top $::die_bottom
set south_right $::die_left
set north_bottom $::die_top
set middle [expr {($::die_top + $::die_bottom) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  if {$bottom < $middle} {
    set south_top [expr {max($south_top, $top)}]
    set south_right [expr {max($south_right, [$box xMax] / double($dbu))}]
  } else {
    set north_bottom [expr {min($north_bottom, $bottom)}]
  }
}

# west: bin input above the south macros, scan inputs below it
set west [concat [bus_bits scan_in*] scan_en [bus_bits s_bin_tdata*] s_bin_tvalid s_bin_tlast s_bin_tready]
set start [expr {$south_top + 3.0}]
set pitch [expr {($::die_top - 3.0 - $start) / [llength $west]}]
place_row $west {M4 M6} west $start $pitch

# east: result output between the macro rows, scan outputs above it; the
# output register sits in the datapath band, which lies above a macro row
# that reaches the east half
set east [concat [bus_bits m_out_tdata*] m_out_tvalid m_out_tlast [bus_bits scan_out*]]
if {$south_right > ($::die_left + $::die_right) / 2} {
  set start [expr {$south_top + 3.0}]
} else {
  set start [expr {$::die_bottom + 3.0}]
}
set pitch [expr {($north_bottom - 3.0 - $start) / [llength $east]}]
place_row $east {M4 M6} east $start $pitch

# north, west end: clocks, resets and the register port
set control [concat clk axil_clk rst_n axil_rst_n \
  [bus_bits s_axil_awaddr*] s_axil_awvalid s_axil_awready \
  [bus_bits s_axil_wdata*] [bus_bits s_axil_wstrb*] s_axil_wvalid s_axil_wready \
  [bus_bits s_axil_bresp*] s_axil_bvalid s_axil_bready \
  [bus_bits s_axil_araddr*] s_axil_arvalid s_axil_arready \
  [bus_bits s_axil_rdata*] [bus_bits s_axil_rresp*] s_axil_rvalid s_axil_rready]
set control_end [place_row $control {M5 M7} north [expr {$::die_left + 3.0}] 0.576]

# sample bus: dac_in across the rest of the north edge in bit order, and each
# dac_out bit straight below its dac_in bit, on the same layer
set bus_start [expr {$control_end + 0.576}]
set bus_pitch [expr {($::die_right - 2.0 - $bus_start) / 256}]
set dac_in {}
set dac_out {}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend dac_in "dac_in\[$bit\]"
  lappend dac_out "dac_out\[$bit\]"
}
place_row $dac_in {M5 M7} north $bus_start $bus_pitch
place_row $dac_out {M5 M7} south $bus_start $bus_pitch
