include = "signoff/valley_tm.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/backend/final.odb"
gds = "build/backend/final.gds"

# run-time Liberty copies without internal or leakage power, made by
# scripts/macro_liberty.py, since the specification's figure is their whole power
[[macro]]
name = "fakeram_256x64"
lib = "build/lib/fakeram_256x64.lib"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
lib = "build/lib/fakeram_256x128.lib"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into chains after global placement"
