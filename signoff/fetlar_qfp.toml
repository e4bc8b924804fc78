# Fetlar-QFP sign-off configuration

include = "signoff/fetlar_qfp.limits.toml"
design = "design.json"
patience = 4

# build folder of the run under judgement (make RUN=...)
[vars]
run = "fetlar_qfp"

[files]
synth = "build/$run/synth/netlist.v"
odb = "build/$run/final/final.odb"
gds = "build/$run/final/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM models
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en at 0"
