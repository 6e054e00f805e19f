run,commit,taps,stage,cells,area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,note
trial_3taps,aeb4d9e,3,synthesis,65260,24462.5,,,,,,,7704.5 um2 of cells and 16758 um2 of macros; datapath multiply restructure in progress in the checkout
trial_3taps,aeb4d9e,3,global placement,64122,,55.0,-322.84,-12529,,,,worst path from the core reset register to a gradient macro's write data before repair
trial_3taps,aeb4d9e,3,detailed placement,64363,,55.0,-31.38,,,,,after repair_design and repair_timing
trial_2taps,aeba546,2,synthesis,48802,14247.4,,,,,,,5991.7 um2 of cells and 8426.9 um2 of macros
final_rtl_3taps,099169a,3,synthesis,65551,24453.7,,,,,,,"synthesis only, for the tap-count record"
place_2taps,099169a,2,global placement,52397,14885.0,54.7,27.42,0,,,,4650 of the cells are taps and end caps
place_2taps,099169a,2,detailed placement,52420,14889.9,54.7,7.13,0,-8.56,,,hold at FF with ideal clocks before the tree; SLVT 16.8% of cells
route_2taps,ee2e62d,2,clock tree,58299,,,4.1,0,19.4,,,placement parasitics; 9292 hold buffers; clk skew 116 ps at SS between registers; tap script of 4d943bd
route_2taps,ee2e62d,2,global route,59226,,,-244.2,-4396,0.11,0,,sweep write data into the sub-band 0 weight macro through a 58 fF net with 572 ps slew; tap script of 4d943bd
route_channels,12c0f64,2,detailed placement,51770,14845.1,54.5,13.0,0,,,,wider channels; taps as at 38c839b (one port buffer 34 um from a tap in the W2/W1 channel)
route_channels,12c0f64,2,clock tree,52964,15034.1,55.2,,,,,,4705 hold buffers after the restitch by clock leaf (9292 before); setup and hold figures of the ORFS report predate the repair hook
route_channels,12c0f64,2,global route,58047,15427.6,56.7,-2.62,-2.62,-22.99,0,,worst setup scan_en to a clock gate's SE (timed only in the flow); worst hold a scan input left by RSZ-0064
route_channels,12c0f64,2,detailed route,,,,,,,,2123,stopped after three passes (18518; 2891; 2123 violations) to route the tap-fixed layout
first_pass,12c0f64,2,detailed placement,51801,14846.4,54.5,23.18,0,,,,tap fix in the channels; signoff --early placement/sdc/constrained/exceptions PASS
first_pass,12c0f64,2,clock tree,52988,15034.2,55.2,,,,,,4542 hold buffers; ORFS report figures predate the repair hook
first_pass,12c0f64,2,global route,57901,15419.9,56.6,-19.16,-32.47,7.21,0,,worst setup scan_en to a clock gate's SE (held at 0 in the func mode of sign-off); hold met
first_pass,12c0f64,2,detailed route,57901,15420,57,,,,,0,8 passes in 51 min on 8 threads (18327; 2764; 2175; 69; 11; 3; 3; 0 violations); 445330 um
first_pass,8d2382a,2,final after ECO,57897,6866.4,56.6,-2.27,-2.27,5.6,0,0,whole sign-off run: SIGNOFF FAIL with structure; electrical; slack; routing (12 rail shorts); ir (VSS 4.43%) failed and 23 checks passed; area is sign-off's cell area
second_pass,cf27318,2,detailed placement,51808,14846.6,54.5,15.02,0,,,,rows cut around the macros
second_pass,cf27318,2,clock tree,52988,15034.3,55.2,,,,,,4814 hold buffers; 22 scan_out port buffers added by the restitch
second_pass,cf27318,2,global route,58241,15451.7,56.8,-36.95,-90.97,10.03,0,,worst setup scan_en to the clock gates' test enables (timed only in the flow)
second_pass,cf27318,2,detailed route,58241,,,,,,,0,8 passes in 48 min on 8 threads; 445994 um
second_pass,cf27318,2,final before ECO,53862,6897.3,56.8,-40.76,-487,-2.55,0,0,sign-off: slack failed (31 setup endpoints on the sweep's write data; one hold at FF); routing; electrical; ir; structure pass
second_pass,cf27318,2,final after ECO,53862,6898.2,56.8,-31.54,-219,7.15,0,0,sign-off: 24 passed; slack open (23 setup endpoints); ECO 15 resized; 7 hold buffers; 56 nets routed again
third_pass,825e80d,2,detailed placement,47126,14883,55,,,,,,placer's cell count without taps; ORFS report with ideal clocks
third_pass,825e80d,2,clock tree,52434,15073,55,-20.34,,-19.88,,,hook repair: setup at a clock gate's SE (scan_en free in the flow); hold at a scan input left by RSZ-0064; chains 213/212 on clk
third_pass,825e80d,2,global route,52655,15419,57,5.77,0,10.01,0,,0 overflow; 23.4% of routing resources used; 185 hold buffers added
third_pass,825e80d,2,detailed route,,,,,,,,0,8 passes in 102 min on 8 threads (19908; 3181; 2623; 65; 10; 6; 6; 0 violations)
third_pass,825e80d,2,final before ECO,,,,-17.37,-40.3,6.95,0,0,sign-off slack check only (run slack_pre): 6 setup endpoints on the bypass select into next_word; report_clocks failed (macros 0.2 to 3 ps before the earliest register); ECO stopped at RSZ-0074
fourth_pass,056805a,2,clock tree,,,,-20.34,,-19.88,,,two buffers to each macro clock; 1941 hold endpoints before the hook's repair
fourth_pass,056805a,2,global route,,,,-29.98,-302.5,,0,,the sequencer's gated-clock branch clknet_2_1_0 routed with 61.7 fF (35.1 in third_pass)
fourth_pass,056805a,2,detailed route,,,,,,,,0,5483 s on 8 threads
fourth_pass,fdc7b02,2,final before ECO,,,,-40.45,-199.4,-44.05,0,0,ECO's view; scan inputs of the sweep registers behind clkbuf_leaf_29 miss hold; database not used
closing,0eee7f4,2,final after ECO,53167,6865,56.6,10.56,0,6.95,0,0,third_pass layout; ECO of 8 Vt swaps; sign-off: 28 passed; electrical failed (scan-enable slew 388 ps on net7263); report_clocks failed (macros 0.2 to 3.1 ps early); 4109 hold buffers; area is sign-off's cell area
mutants_held,825e80d,2,RTL testbench,,,,,,,,,signoff --only design/bench/coverage/mutants: 12 runs pass; 100% lines and branches; mutants 30/30 and 20/20 (the prefetch-exception mutant is caught by the held-sweep part of reset_timing)
closing,2d84816,2,sign-off with the committed pending list,53167,6865,56.6,10.56,0,6.95,0,0,SIGNOFF OPEN: 29 passed; open: electrical; record check passes
closing,c9864f5,2,sign-off --release,53167,6865,56.6,10.56,0,6.95,0,0,SIGNOFF FAIL: 29 passed; failed: electrical (an open item fails the release bars)
fifth_pass,f226734,2,global placement (stopped),,,,,,,,,"M8 and M9 at 10.8 um without a strap count: pdngen added a VSS M8 strap above the core and stretched the VSS M7 straps; stopped by hand, synthesis kept"
fifth_pass,6e47e90,2,clock tree,,,,-23.07,,10.0,,,hook repair: setup at a clock gate's SE (scan_en free in the flow); 4058 hold buffers; 142 scan-enable buffers from the split after the resizer
fifth_pass,6e47e90,2,global route,,,,4.58,0,10.01,0,,0 overflow; 23.3% of routing resources used
fifth_pass,6e47e90,2,detailed route,,,,,,,,0,8 passes in 103 min on 8 threads (18870; 3048; 2369; 100; 7; 6; 6; 0 violations)
fifth_pass,6e47e90,2,final after ECO,53392,6878,56.7,10.75,0,5.86,0,0,ECO of 2 Vt swaps (-3.92 to +10.75 ps); make signoff at 4bef3a3 with --record: SIGNOFF PASS (29 passed) and every project script passes; 4238 hold buffers; area is sign-off's cell area
ci_63654df,63654df,2,CI,,,,,,,,,.ci/run on a clean clone with an empty HOME on 4 threads: 5 passed in 1671 s
fifth_pass,7fafebe,2,sign-off --release,53392,6878,56.7,10.75,0,5.86,0,0,SIGNOFF PASS: 30 passed; record check passes; release 1.0
ci_6a93ffd,6a93ffd,2,CI,,,,,,,,,.ci/run on a clean clone with an empty HOME on 8 threads: 5 passed in 1584 s (flow 1305 s)
fifth_pass,ca81726,2,sign-off --release,53392,6878,56.7,10.75,0,5.86,0,0,SIGNOFF PASS: 30 passed with the two plan-level project rows in signoff/pending
power_1_0,ca81726,2,sign-off power,53392,,,,,,,,"signoff --only power on the fifth_pass database: 60.59 mW, 41.02 in the macros (17.02 from the view, 16.15 internal)"
gating_trial,92eaf52,2,clock tree,52781,,,18.3,,8.8,,,"store gates as ICGx3, port clocks; 3,817 hold buffers against 4,058 in release 1.0 after the tree"
gating_trial,92eaf52,2,global route,,,,3.8,,,0,,"no overflow; 144 hold buffers; the worst setup is on scan_en into the register file's gate"
sixth_pass,6d5c995,2,detailed route,,,,,,,0,0,"flow from an empty build folder, 8 threads, 2 h 20 min"
sixth_pass,809d06d,2,ECO,,,,10.5,,3.5,,,"ECO view; 234 Vt swaps incl. 27 leaf buffers to SLVT; clear_address[6] moved to a leaf, 3 nets routed again"
sixth_pass,c4596aa,2,sign-off,53576,6925,56.9,10.02,0,7.00,0,0,"SIGNOFF FAIL: equiv, rtl (2 chain ends on the ungated tree), clocks (64.0 ps slew at TT); power 45.18 mW"
gating_trial,92eaf52,2,sign-off,,6866,,12.42,0,1.69,0,0,"SIGNOFF FAIL: clocks (81.7 ps slew at TT on clear_address[6], left on a branch net), rebuilt and record (no views); power 44.96 mW"
sixth_pass_eco,5fe8c5e,2,ECO route,,,,,,,,,"corrected ECO by hand on a copy of the sixth_pass build; moved 4 registers to leaves; route still at about 200 violations in its second pass when stopped, not signed off"
port_leaves_trial,b918a5b,2,clock tree,,,,,,,,,"sixth_pass placement; old port_clocks rule: 8 of 51 input leaves moved, latest port leaf 40.6 ps before it, chain 0's end 34.1 ps after the mean (SS estimate); 3747 hold buffers after the tree"
port_leaves_trial,b53cac8,2,clock tree,,,,,,,,,"sixth_pass placement; grouped port leaves: 6 of 7 groups moved, latest port leaf 27.5 ps from the mean (SS estimate), 27 input leaves after it; 3622 hold buffers after the tree"
ninth_pass,b53cac8,2,ECO,,,,13.07,,-9.72,0,0,"grouped port leaves; ECO view after the hold pass: 159 endpoints under 8 ps (dac_in registers on group-buffer leaves), stopped, not signed off; grouped form taken back"
eighth_pass,b918a5b,2,ECO,,,,11.07,,0.28,,,"ECO view; 88 Vt swaps incl. 10 leaf buffers to SLVT; clear_address[6] moved to a leaf, 3 nets routed again (second route, after DRT-1231)"
eighth_pass,6d6d572,2,sign-off,53555,6917,56.8,10.26,0,6.90,0,0,"SIGNOFF PASS, 29 passed, every project step passed; power 45.14 mW; port skew 33.7 ps; 3877 hold buffers (input ports 1980)"
eighth_pass,6e3e0b7,2,release,53555,6917,56.8,10.26,0,6.90,0,0,"signoff run --release on the same database: SIGNOFF PASS, 30 passed incl. record (17 figures equal); release 1.1"
hold_eco_1,96d0c87,2,ECO,53555,,,-53.82,,-38.32,,0,"release 1.2 HOLD from 58 spares on eighth_pass's database, not signed off; ECO view: setup -53.8 ps first_accept to snap_hold, -1.7 ps store 0 write; hold -38.3 ps HOLD to snap_hold at FF; frozen and equiv pass, 202 nets rerouted"
hold_eco_2,6ea5bdc,2,ECO,53555,,,-9.82,-9.82,2.58,,0,"72 spares, 121 nets; ECO view: spare paths +43.3 ps setup at SS, +37.1 ps hold at FF; first_accept's new loads left last_channel[0] at -9.8 ps (+69.8 in release 1.1); 2.58 ps hold on axil_rst_n in shift mode (untouched port path)"
hold_eco_3,3df81a6,2,ECO,53555,,,9.63,0,2.54,,0,"73 spares, 122 nets, routed on the first try; ECO view: spare paths +35.3 ps setup at SS, +36.7 ps hold at FF; 2.54 ps hold on the untouched axil_rst_n port path in shift mode"
hold_eco_3,e0253bd,2,sign-off,53555,6917.1,56.8,9.63,0,6.84,0,0,"SIGNOFF FAIL, 28 passed; rtl: no partner for the six snap_hold and sweep_hold spares; electrical: 340.7 ps slew on the register reset and CTRL write enable nets; power 45.139 mW; 218 nets rerouted, no cell added, removed, moved or resized"
hold_eco_4,49ac4d2,2,ECO,53555,,,9.94,0,2.58,,0,"release 1.2 layout: 72 spares, 127 nets, routed on the first try; ECO view: spare paths +38.7 ps setup at SS, +36.7 ps hold at FF; 2.58 ps hold on the untouched axil_rst_n port path in shift mode"
hold_eco_4,4d00514,2,sign-off,53555,6917.1,56.8,9.94,0,6.32,0,0,"SIGNOFF FAIL, 29 passed; electrical: 326.0 ps slew on 4 pins (~start to the sweep_hold multiplexers), in signoff/pending; rtl and equiv pass; power 45.137 mW; 215 nets rerouted, no cell added, removed, moved or resized"
hold_eco_4,97c010a,2,release,53555,6917.1,56.8,9.94,0,6.32,0,0,"signoff run --release: SIGNOFF FAIL, 30 passed incl. record (17 figures); electrical open (326.0 ps slew on 4 pins); release 1.2 not signed off"
eighth_pass,3df81a6,2,sign-off,53555,6917,56.8,10.26,0,6.90,0,0,"release 1.1 re-signed beside release 1.2: make signoff-rutland_jdc NUM_CORES=6 SIGNOFF_ARGS=--record, SIGNOFF PASS, 29 passed, every project step passed, record unchanged (runs/hold_eco_3.rst)"
eighth_pass,f23731f,2,release,53555,6917,56.8,10.26,0,6.90,0,0,"signoff run signoff/rutland_jdc.toml --release: SIGNOFF PASS, 30 passed incl. record (17 figures)"
eighth_pass,55eed53,2,ECO,53555,,,,,,,,"built again on a new machine from an empty build folder, 8 threads beside tenth_pass: the same 88 Vt swaps and 3 nets routed again after DRT-1231"
eighth_pass,56ca3f8,2,sign-off,53555,6917,56.8,10.26,0,6.90,0,0,"release 1.1 re-signed beside release 1.3: make signoff-rutland_jdc NUM_CORES=7 SIGNOFF_ARGS=--record, SIGNOFF PASS, 29 passed, every project step passed, record unchanged; the slew repair stage changed nothing"
tenth_pass,356e1b7,2,detailed route,,,,,,,0,0,"release 1.3 (HOLD and the stream port closed at the core reset's sampling edge) from an empty build folder, 7 threads beside eighth_pass: 7 passes in 7,657 s (17792; 3066; 2312; 72; 5; 5; 0)"
tenth_pass,356e1b7,2,ECO,53628,,,14.67,0,6.94,,0,"ECO view: 28 Vt swaps; no register on a branch net"
tenth_pass,5381824,2,sign-off,53628,6923,56.8,14.67,0,6.94,0,0,"SIGNOFF FAIL, 27 passed; electrical: net6380 (phase[2] through a BUFx10 to 95 loads) at 355 ps against 320; clocks: spare_12_sdfh_1 at 60.38 ps at TT against 60; power 45.06 mW; port skew 49.0 ps"
eighth_pass,73a4aef,2,release,53555,6917,56.8,10.26,0,6.90,0,0,"signoff run signoff/rutland_jdc.toml --release on the database built again: SIGNOFF PASS, 30 passed incl. record"
tenth_pass,3d5c10a,2,slew repair,53632,,,,,,,0,"eco_slew.tcl with a 290 ps target split 4 nets incl. 3 that sign-off passes and stopped release 1.1 on a one-load net; stopped by hand"
tenth_pass,56ca3f8,2,slew repair,53632,,,,,,,0,"eco_slew.tcl at sign-off's 320 ps: 4 BUFx4f on net6380, spare_12_sdfh_1 to a leaf, 7 nets routed again in 3,892 s, 0 violations"
tenth_pass,cc3be33,2,sign-off,53632,6924,56.8,13.89,0,8.16,0,0,"SIGNOFF PASS, 29 passed, every project step passed; power 45.06 mW; port skew 37.7 ps; clock slew 36.3 ps; worst slew 310.7 ps; 4,176 hold buffers (input ports 2,159)"
tenth_pass,5d834ce,2,release,53632,6924,56.8,13.89,0,8.16,0,0,"signoff run signoff/rutland_jdc_13.toml --release: SIGNOFF PASS, 30 passed incl. record (17 figures); release 1.3"
ci_0257f55,0257f55,2,CI,,,,,,,,,".ci/run on a clean clone with an empty HOME and environment on 8 threads: 9 passed in 1,209 s (flow 1,099 s)"
