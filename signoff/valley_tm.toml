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

# crossings from the read clocks and the reset inputs

[[crossing]]
scheme = "synchroniser"
from = ["u_capture0.eb_wr_ptr_gray", "u_capture0.write_ptr[3]", "u_capture1.eb_wr_ptr_gray", "u_capture1.write_ptr[3]", "u_capture0.write_side_ready", "u_capture1.write_side_ready"]
reason = "the elastic buffer's Gray write pointer (whose top bit synthesis shares with the binary pointer) and the write side's ready flag, each into a two-flop synchroniser of the core"

[[crossing]]
scheme = "qualified"
from = ["u_capture0.eb_storage", "u_capture1.eb_storage"]
reason = "elastic-buffer words, which the core selects only behind the synchronised write pointer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rd0_n", "rst_rd1_n"]
modes = ["func"]
reason = "reset inputs, synchronised by vtm_reset_sync in every domain they reach"
