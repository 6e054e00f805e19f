create_clock -name clk -period 1000 -waveform {0 500} [get_ports clk]
create_clock -name axil_clk -period 2000 -waveform {0 1000} [get_ports axil_clk]

# uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The clk and axil_clk ports may arrive up to 20 ps apart at the block, and no
# tree inside it can see that skew. Every path between the two clocks carries
# it on top of the uncertainty, in both directions.
set_clock_uncertainty -from clk -to axil_clk -setup 50
set_clock_uncertainty -from axil_clk -to clk -setup 50
set_clock_uncertainty -from clk -to axil_clk -hold 28
set_clock_uncertainty -from axil_clk -to clk -hold 28

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% each way. The
# pattern covers fakeram_256x128 (one or two taps) and fakeram7_256x256 (three).
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# clk interfaces
set bin_inputs [get_ports {s_bin_tdata[*] s_bin_tvalid s_bin_tlast}]
set bin_ready [get_ports s_bin_tready]
set result_outputs [get_ports {m_out_tdata[*] m_out_tvalid m_out_tlast}]
set sample_inputs [get_ports {dac_in[*]}]
set sample_outputs [get_ports {dac_out[*]}]
set core_reset [get_ports rst_n]
set scan_enable [get_ports scan_en]

# scan chains 0 to 21 shift on clk, 22 and 23 on axil_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 22} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set register_scan_in [get_ports {scan_in[22] scan_in[23]}]
set register_scan_out [get_ports {scan_out[22] scan_out[23]}]

# axil_clk interfaces
set register_inputs [get_ports {
    s_axil_awaddr[*] s_axil_awvalid
    s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
    s_axil_bready
    s_axil_araddr[*] s_axil_arvalid
    s_axil_rready
}]
set register_outputs [get_ports {
    s_axil_awready
    s_axil_wready
    s_axil_bresp[*] s_axil_bvalid
    s_axil_arready
    s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid
}]
set register_reset [get_ports axil_rst_n]

# drivers and loads
# The timing views leave clk and axil_clk undriven, because write_timing_model
# adds a clock port's driver to every arc and the chip drives them itself.
if {[info exists ::VIEW_MODE]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [concat $result_outputs $sample_outputs]
set_load 5 [concat $register_outputs $core_scan_out $register_scan_out]
set_load 4 $bin_ready

# The flow leaves scan_en free, so that the shift paths get hold repair at the
# functional clocks. Sign-off holds it low here, since it times shift mode on
# its own.
if {[info exists ::SIGNOFF_MODE]} {
    # functional mode, scan shift disabled
    set_case_analysis 0 $scan_enable
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set registers [at_mean_arrival axil_clk]

# bin input
set_input_delay {*}$core -max 400 $bin_inputs
set_input_delay {*}$core -min 0 $bin_inputs
set_output_delay {*}$core -max 400 $bin_ready
set_output_delay {*}$core -min 0 $bin_ready

# result output
set_output_delay {*}$core -max 450 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# sample bus
set_input_delay {*}$core -max 500 $sample_inputs
set_input_delay {*}$core -min 0 $sample_inputs
set_output_delay {*}$core -max 500 $sample_outputs
set_output_delay {*}$core -min 0 $sample_outputs

# core reset
set_input_delay {*}$core -max 500 $core_reset
set_input_delay {*}$core -min 0 $core_reset

# AXI4-Lite and register reset
set_input_delay {*}$registers -max 1000 [concat $register_inputs $register_reset]
set_input_delay {*}$registers -min 0 [concat $register_inputs $register_reset]
set_output_delay {*}$registers -max 1000 $register_outputs
set_output_delay {*}$registers -min 0 $register_outputs

# scan_en drives flops and clock gates of both clocks. It is timed on clk,
# whose edges include every edge of axil_clk.
set_input_delay {*}$core -max 500 $scan_enable
set_input_delay {*}$core -min 0 $scan_enable

# scan chains
set_input_delay {*}$core -max 500 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$registers -max 500 $register_scan_in
set_input_delay {*}$registers -min 0 $register_scan_in
set_output_delay {*}$registers -max 500 $register_scan_out
set_output_delay {*}$registers -min 0 $register_scan_out
