include = "signoff/rutland_jdc.limits.toml"
name = "rutland_jdc_13"
design = "eco/rutland_jdc_13.json"

# both clocks are divided from one source on the chip, so their phase is fixed
related_clocks = [["clk", "axil_clk"]]

# release 1.3 lays out release 1.1's sources with the patches in eco/
[files]
synth = "build/rutland_jdc_13/results/1_synth.v"
odb = "build/rutland_jdc_13/results/6_final.odb"
gds = "build/rutland_jdc_13/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rutland_jdc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rutland_jdc_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# scan chains are stitched in the layout, so the synthesized netlist and the
# RTL have the scan ports tied off
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# The chip feeds each rail from bumps 50 um apart on the M9 straps, the two
# rails' columns 25 um apart. Each bump's pad, 16 um square, lies on the
# nearest strap of its net, which it touches at three points 7 um apart.
[power]
sources.VDD = [
    ["M9", 9.68, 17.5], ["M9", 9.68, 24.5], ["M9", 9.68, 31.5], ["M9", 52.88, 17.5],
    ["M9", 52.88, 24.5], ["M9", 52.88, 31.5], ["M9", 117.68, 17.5], ["M9", 117.68, 24.5],
    ["M9", 117.68, 31.5], ["M9", 160.88, 17.5], ["M9", 160.88, 24.5], ["M9", 160.88, 31.5],
    ["M9", 9.68, 67.5], ["M9", 9.68, 74.5], ["M9", 9.68, 81.5], ["M9", 52.88, 67.5],
    ["M9", 52.88, 74.5], ["M9", 52.88, 81.5], ["M9", 117.68, 67.5], ["M9", 117.68, 74.5],
    ["M9", 117.68, 81.5], ["M9", 160.88, 67.5], ["M9", 160.88, 74.5], ["M9", 160.88, 81.5],
    ["M9", 9.68, 117.5], ["M9", 9.68, 124.5], ["M9", 9.68, 131.5], ["M9", 52.88, 117.5],
    ["M9", 52.88, 124.5], ["M9", 52.88, 131.5], ["M9", 117.68, 117.5], ["M9", 117.68, 124.5],
    ["M9", 117.68, 131.5], ["M9", 160.88, 117.5], ["M9", 160.88, 124.5], ["M9", 160.88, 131.5],
]
sources.VSS = [
    ["M9", 28.08, 17.5], ["M9", 28.08, 24.5], ["M9", 28.08, 31.5], ["M9", 92.88, 17.5],
    ["M9", 92.88, 24.5], ["M9", 92.88, 31.5], ["M9", 136.08, 17.5], ["M9", 136.08, 24.5],
    ["M9", 136.08, 31.5], ["M9", 179.28, 17.5], ["M9", 179.28, 24.5], ["M9", 179.28, 31.5],
    ["M9", 28.08, 67.5], ["M9", 28.08, 74.5], ["M9", 28.08, 81.5], ["M9", 92.88, 67.5],
    ["M9", 92.88, 74.5], ["M9", 92.88, 81.5], ["M9", 136.08, 67.5], ["M9", 136.08, 74.5],
    ["M9", 136.08, 81.5], ["M9", 179.28, 67.5], ["M9", 179.28, 74.5], ["M9", 179.28, 81.5],
    ["M9", 28.08, 117.5], ["M9", 28.08, 124.5], ["M9", 28.08, 131.5], ["M9", 92.88, 117.5],
    ["M9", 92.88, 124.5], ["M9", 92.88, 131.5], ["M9", 136.08, 117.5], ["M9", 136.08, 124.5],
    ["M9", 136.08, 131.5], ["M9", 179.28, 117.5], ["M9", 179.28, 124.5], ["M9", 179.28, 131.5],
]
macro_mw.fakeram_256x128 = 4.0

# release 1.1's power goal, on the same workload
[[goal]]
figure = "power_mw"
max = 46.0

# the interface specification, section Registers: every response is OKAY
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY by the specification, so both response fields are tied to 0"

# the interface specification, section Input word: bits 159 to 149 are reserved
[[allow]]
what = "unread_input"
names = ["s_bin_tdata[149]", "s_bin_tdata[150]", "s_bin_tdata[151]", "s_bin_tdata[152]",
         "s_bin_tdata[153]", "s_bin_tdata[154]", "s_bin_tdata[155]", "s_bin_tdata[156]",
         "s_bin_tdata[157]", "s_bin_tdata[158]", "s_bin_tdata[159]"]
reason = "bits 159 to 149 of the input word are reserved and not read by the specification"

# hand-off views, written by scripts/handoff.sh from the final database;
# the abstract and the pin order equal release 1.1's
[[rebuilt]]
committed = "views/rutland_jdc.lef"
built = "build/handoff_13/rutland_jdc.lef"

[[rebuilt]]
committed = "views/rutland_jdc_13_SS.lib"
built = "build/handoff_13/rutland_jdc_SS.lib"

[[rebuilt]]
committed = "views/rutland_jdc_13_FF.lib"
built = "build/handoff_13/rutland_jdc_FF.lib"

[[rebuilt]]
committed = "views/pin_order.csv"
built = "build/handoff_13/pin_order.csv"
