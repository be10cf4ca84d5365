# Far atomic engine: sign-off configuration

include = "signoff/atomic_engine.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/atomic_engine/base/1_2_yosys.v"
odb = "build/flow/results/asap7/atomic_engine/base/6_final.odb"
gds = "build/flow/results/asap7/atomic_engine/base/6_final.gds"

# functional and scan-shift modes from one constraint file
[[mode]]
name = "func"
sdc = ["constraints/atomic_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atomic_engine.sdc"]

# macros, with the project's own simulation models
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# scan chains are stitched after placement
[[inserted]]
hold = { test_scan_en = 0, test_mode = 0 }
ports = ["test_scan_out*"]
stage = "layout"
reason = "scan flops are swapped after floorplan and chained after global placement"

# bump landings of the current die, as flow/pdn.tcl writes them to power_sources.toml
[power]
sources.VDD = [["M9", 5.000, 12.500], ["M9", 15.000, 12.500], ["M9", 5.000, 112.500], ["M9", 15.000, 112.500], ["M9", 55.000, 62.500], ["M9", 65.000, 62.500], ["M9", 105.000, 12.500], ["M9", 115.000, 12.500], ["M9", 105.000, 112.500], ["M9", 115.000, 112.500], ["M9", 155.000, 62.500], ["M9", 165.000, 62.500], ["M9", 205.000, 12.500], ["M9", 215.000, 12.500], ["M9", 205.000, 112.500], ["M9", 215.000, 112.500], ["M9", 255.000, 62.500], ["M9", 265.000, 62.500], ["M9", 305.000, 12.500], ["M9", 315.000, 12.500], ["M9", 305.000, 112.500], ["M9", 315.000, 112.500]]
sources.VSS = [["M9", 10.000, 62.500], ["M9", 20.000, 62.500], ["M9", 60.000, 12.500], ["M9", 70.000, 12.500], ["M9", 60.000, 112.500], ["M9", 70.000, 112.500], ["M9", 110.000, 62.500], ["M9", 120.000, 62.500], ["M9", 160.000, 12.500], ["M9", 170.000, 12.500], ["M9", 160.000, 112.500], ["M9", 170.000, 112.500], ["M9", 210.000, 62.500], ["M9", 220.000, 62.500], ["M9", 260.000, 12.500], ["M9", 270.000, 12.500], ["M9", 260.000, 112.500], ["M9", 270.000, 112.500], ["M9", 310.000, 62.500], ["M9", 320.000, 62.500]]
mode = "func"
