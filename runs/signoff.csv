name,figure,value
rutland_jdc,bench_bins_per_cycle,1
rutland_jdc,bench_latency_cycles,12
rutland_jdc,cell_area_um2,6917.09
rutland_jdc,core_area_um2,27227
rutland_jdc,die_area_um2,28683.6
rutland_jdc,excepted_endpoints,0
rutland_jdc,exceptions,2
rutland_jdc,hold_slack_ns,0.006898
rutland_jdc,latency_spread_cycles,0
rutland_jdc,period_ns,1
rutland_jdc,power_mw,45.1412
rutland_jdc,setup_slack_ns,0.010264
rutland_jdc,synth_cells,48957
rutland_jdc,timed_endpoints,22204
rutland_jdc,wire_length_um,446696
rutland_jdc_13,bench_bins_per_cycle,1
rutland_jdc_13,bench_latency_cycles,12
rutland_jdc_13,cell_area_um2,6923.5
rutland_jdc_13,core_area_um2,27227
rutland_jdc_13,die_area_um2,28683.6
rutland_jdc_13,excepted_endpoints,0
rutland_jdc_13,exceptions,2
rutland_jdc_13,hold_slack_ns,0.008157
rutland_jdc_13,latency_spread_cycles,0
rutland_jdc_13,period_ns,1
rutland_jdc_13,power_mw,45.0592
rutland_jdc_13,setup_slack_ns,0.013892
rutland_jdc_13,synth_cells,48631
rutland_jdc_13,timed_endpoints,22240
rutland_jdc_13,wire_length_um,446905
