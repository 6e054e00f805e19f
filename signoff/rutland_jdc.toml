include = "signoff/rutland_jdc.limits.toml"
design = "design.json"

# both clocks are divided from one source on the chip, so their phase is fixed
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/rutland_jdc/results/1_synth.v"
odb = "build/rutland_jdc/results/6_final.odb"
gds = "build/rutland_jdc/results/6_final.gds"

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
# rails' columns 25 um apart. Each bump feeds the nearest strap of its net.
[power]
sources.VDD = [
    ["M9", 9.68, 24.5], ["M9", 52.88, 24.5], ["M9", 117.68, 24.5], ["M9", 160.88, 24.5],
    ["M9", 9.68, 74.5], ["M9", 52.88, 74.5], ["M9", 117.68, 74.5], ["M9", 160.88, 74.5],
    ["M9", 9.68, 124.5], ["M9", 52.88, 124.5], ["M9", 117.68, 124.5], ["M9", 160.88, 124.5],
]
sources.VSS = [
    ["M9", 28.08, 24.5], ["M9", 92.88, 24.5], ["M9", 136.08, 24.5], ["M9", 179.28, 24.5],
    ["M9", 28.08, 74.5], ["M9", 92.88, 74.5], ["M9", 136.08, 74.5], ["M9", 179.28, 74.5],
    ["M9", 28.08, 124.5], ["M9", 92.88, 124.5], ["M9", 136.08, 124.5], ["M9", 179.28, 124.5],
]
macro_mw.fakeram_256x128 = 4.0
