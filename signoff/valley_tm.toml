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

# Runs for the cases of the throughput and refresh review (R1 to R3), and directed
# runs for faults found at the ports. They are an extra bench of the same
# testbench because the bench holds its twelve runs already, so the bench check
# does not run them; coverage and mutants do.
[[extra_bench]]
top = "valley_tm_tb"
files = ["tb/vtm_tb_pkg.sv", "tb/vtm_tb_ingress.sv", "tb/vtm_tb_dram.sv", "tb/vtm_tb_egress.sv", "tb/valley_tm_tb.sv"]
plusargs = [
  "+test=light_allbank +seed=13",
  "+test=light_perbank +seed=14",
  "+test=held_read +seed=15",
  "+test=workload +banks=worst +seed=16",
  "+test=timing_rise +seed=17",
  "+test=lane_reset_rise +seed=18",
  "+test=idle_rclk +seed=20",
  "+test=early_beats +seed=21",
  "+test=beatless_descriptor +seed=22",
  "+test=sustained_perbank +banks=spread +pace=12 +bundles=900 +slot_length=36 +lead_slots=17 +seed=1",
]

# bump feed areas
# Each rail has bumps on a 50 um pitch, the VDD and VSS arrays offset by half
# a pitch and both centred on the block, so 18 VDD pads (three rows of six)
# and 20 VSS pads (four rows of five) land on it. A bump feeds the M9 straps
# under its 16 um pad, given as three points along each such strap.
[power]
sources.VDD = [
  ["M9", 23.08, 48.085], ["M9", 23.08, 54.085], ["M9", 23.08, 60.085],
  ["M9", 31.08, 48.085], ["M9", 31.08, 54.085], ["M9", 31.08, 60.085],
  ["M9", 23.08, 98.085], ["M9", 23.08, 104.085], ["M9", 23.08, 110.085],
  ["M9", 31.08, 98.085], ["M9", 31.08, 104.085], ["M9", 31.08, 110.085],
  ["M9", 23.08, 148.085], ["M9", 23.08, 154.085], ["M9", 23.08, 160.085],
  ["M9", 31.08, 148.085], ["M9", 31.08, 154.085], ["M9", 31.08, 160.085],
  ["M9", 79.08, 48.085], ["M9", 79.08, 54.085], ["M9", 79.08, 60.085],
  ["M9", 87.08, 48.085], ["M9", 87.08, 54.085], ["M9", 87.08, 60.085],
  ["M9", 79.08, 98.085], ["M9", 79.08, 104.085], ["M9", 79.08, 110.085],
  ["M9", 87.08, 98.085], ["M9", 87.08, 104.085], ["M9", 87.08, 110.085],
  ["M9", 79.08, 148.085], ["M9", 79.08, 154.085], ["M9", 79.08, 160.085],
  ["M9", 87.08, 148.085], ["M9", 87.08, 154.085], ["M9", 87.08, 160.085],
  ["M9", 127.08, 48.085], ["M9", 127.08, 54.085], ["M9", 127.08, 60.085],
  ["M9", 135.08, 48.085], ["M9", 135.08, 54.085], ["M9", 135.08, 60.085],
  ["M9", 127.08, 98.085], ["M9", 127.08, 104.085], ["M9", 127.08, 110.085],
  ["M9", 135.08, 98.085], ["M9", 135.08, 104.085], ["M9", 135.08, 110.085],
  ["M9", 127.08, 148.085], ["M9", 127.08, 154.085], ["M9", 127.08, 160.085],
  ["M9", 135.08, 148.085], ["M9", 135.08, 154.085], ["M9", 135.08, 160.085],
  ["M9", 175.08, 48.085], ["M9", 175.08, 54.085], ["M9", 175.08, 60.085],
  ["M9", 183.08, 48.085], ["M9", 183.08, 54.085], ["M9", 183.08, 60.085],
  ["M9", 175.08, 98.085], ["M9", 175.08, 104.085], ["M9", 175.08, 110.085],
  ["M9", 183.08, 98.085], ["M9", 183.08, 104.085], ["M9", 183.08, 110.085],
  ["M9", 175.08, 148.085], ["M9", 175.08, 154.085], ["M9", 175.08, 160.085],
  ["M9", 183.08, 148.085], ["M9", 183.08, 154.085], ["M9", 183.08, 160.085],
  ["M9", 223.08, 48.085], ["M9", 223.08, 54.085], ["M9", 223.08, 60.085],
  ["M9", 231.08, 48.085], ["M9", 231.08, 54.085], ["M9", 231.08, 60.085],
  ["M9", 223.08, 98.085], ["M9", 223.08, 104.085], ["M9", 223.08, 110.085],
  ["M9", 231.08, 98.085], ["M9", 231.08, 104.085], ["M9", 231.08, 110.085],
  ["M9", 223.08, 148.085], ["M9", 223.08, 154.085], ["M9", 223.08, 160.085],
  ["M9", 231.08, 148.085], ["M9", 231.08, 154.085], ["M9", 231.08, 160.085],
  ["M9", 279.08, 48.085], ["M9", 279.08, 54.085], ["M9", 279.08, 60.085],
  ["M9", 287.08, 48.085], ["M9", 287.08, 54.085], ["M9", 287.08, 60.085],
  ["M9", 279.08, 98.085], ["M9", 279.08, 104.085], ["M9", 279.08, 110.085],
  ["M9", 287.08, 98.085], ["M9", 287.08, 104.085], ["M9", 287.08, 110.085],
  ["M9", 279.08, 148.085], ["M9", 279.08, 154.085], ["M9", 279.08, 160.085],
  ["M9", 287.08, 148.085], ["M9", 287.08, 154.085], ["M9", 287.08, 160.085],
]
sources.VSS = [
  ["M9", 51.08, 23.085], ["M9", 51.08, 29.085], ["M9", 51.08, 35.085],
  ["M9", 59.08, 23.085], ["M9", 59.08, 29.085], ["M9", 59.08, 35.085],
  ["M9", 51.08, 73.085], ["M9", 51.08, 79.085], ["M9", 51.08, 85.085],
  ["M9", 59.08, 73.085], ["M9", 59.08, 79.085], ["M9", 59.08, 85.085],
  ["M9", 51.08, 123.085], ["M9", 51.08, 129.085], ["M9", 51.08, 135.085],
  ["M9", 59.08, 123.085], ["M9", 59.08, 129.085], ["M9", 59.08, 135.085],
  ["M9", 51.08, 173.085], ["M9", 51.08, 179.085], ["M9", 51.08, 185.085],
  ["M9", 59.08, 173.085], ["M9", 59.08, 179.085], ["M9", 59.08, 185.085],
  ["M9", 99.08, 23.085], ["M9", 99.08, 29.085], ["M9", 99.08, 35.085],
  ["M9", 107.08, 23.085], ["M9", 107.08, 29.085], ["M9", 107.08, 35.085],
  ["M9", 99.08, 73.085], ["M9", 99.08, 79.085], ["M9", 99.08, 85.085],
  ["M9", 107.08, 73.085], ["M9", 107.08, 79.085], ["M9", 107.08, 85.085],
  ["M9", 99.08, 123.085], ["M9", 99.08, 129.085], ["M9", 99.08, 135.085],
  ["M9", 107.08, 123.085], ["M9", 107.08, 129.085], ["M9", 107.08, 135.085],
  ["M9", 99.08, 173.085], ["M9", 99.08, 179.085], ["M9", 99.08, 185.085],
  ["M9", 107.08, 173.085], ["M9", 107.08, 179.085], ["M9", 107.08, 185.085],
  ["M9", 155.08, 23.085], ["M9", 155.08, 29.085], ["M9", 155.08, 35.085],
  ["M9", 163.08, 23.085], ["M9", 163.08, 29.085], ["M9", 163.08, 35.085],
  ["M9", 155.08, 73.085], ["M9", 155.08, 79.085], ["M9", 155.08, 85.085],
  ["M9", 163.08, 73.085], ["M9", 163.08, 79.085], ["M9", 163.08, 85.085],
  ["M9", 155.08, 123.085], ["M9", 155.08, 129.085], ["M9", 155.08, 135.085],
  ["M9", 163.08, 123.085], ["M9", 163.08, 129.085], ["M9", 163.08, 135.085],
  ["M9", 155.08, 173.085], ["M9", 155.08, 179.085], ["M9", 155.08, 185.085],
  ["M9", 163.08, 173.085], ["M9", 163.08, 179.085], ["M9", 163.08, 185.085],
  ["M9", 203.08, 23.085], ["M9", 203.08, 29.085], ["M9", 203.08, 35.085],
  ["M9", 211.08, 23.085], ["M9", 211.08, 29.085], ["M9", 211.08, 35.085],
  ["M9", 203.08, 73.085], ["M9", 203.08, 79.085], ["M9", 203.08, 85.085],
  ["M9", 211.08, 73.085], ["M9", 211.08, 79.085], ["M9", 211.08, 85.085],
  ["M9", 203.08, 123.085], ["M9", 203.08, 129.085], ["M9", 203.08, 135.085],
  ["M9", 211.08, 123.085], ["M9", 211.08, 129.085], ["M9", 211.08, 135.085],
  ["M9", 203.08, 173.085], ["M9", 203.08, 179.085], ["M9", 203.08, 185.085],
  ["M9", 211.08, 173.085], ["M9", 211.08, 179.085], ["M9", 211.08, 185.085],
  ["M9", 251.08, 23.085], ["M9", 251.08, 29.085], ["M9", 251.08, 35.085],
  ["M9", 259.08, 23.085], ["M9", 259.08, 29.085], ["M9", 259.08, 35.085],
  ["M9", 251.08, 73.085], ["M9", 251.08, 79.085], ["M9", 251.08, 85.085],
  ["M9", 259.08, 73.085], ["M9", 259.08, 79.085], ["M9", 259.08, 85.085],
  ["M9", 251.08, 123.085], ["M9", 251.08, 129.085], ["M9", 251.08, 135.085],
  ["M9", 259.08, 123.085], ["M9", 259.08, 129.085], ["M9", 259.08, 135.085],
  ["M9", 251.08, 173.085], ["M9", 251.08, 179.085], ["M9", 251.08, 185.085],
  ["M9", 259.08, 173.085], ["M9", 259.08, 179.085], ["M9", 259.08, 185.085],
]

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
reason = "flops become scan flops after the floorplan, are stitched into chains after global placement and are put in a new order along the clock leaves once the clock tree is built"

# crossings from the read clocks and the reset inputs

[[crossing]]
scheme = "synchroniser"
from = ["u_capture0.eb_wr_ptr_gray", "u_capture0.write_ptr[3]", "u_capture1.eb_wr_ptr_gray", "u_capture1.write_ptr[3]", "u_capture0.write_side_ready", "u_capture1.write_side_ready", "u_capture0.reset_echo", "u_capture1.reset_echo", "u_lane0.reset_request", "u_lane1.reset_request"]
reason = "the elastic buffer's Gray write pointer (whose top bit synthesis shares with the binary pointer), the write side's ready flag and reset echo, each into a two-flop synchroniser of the core, and the core's reset request into a two-flop synchroniser of the read clock"

[[crossing]]
scheme = "qualified"
from = ["u_capture0.eb_storage", "u_capture1.eb_storage"]
reason = "elastic-buffer words, which the core selects only behind the synchronised write pointer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rd0_n", "rst_rd1_n"]
modes = ["func"]
reason = "reset inputs, synchronised by vtm_reset_sync in every domain they reach"
