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
