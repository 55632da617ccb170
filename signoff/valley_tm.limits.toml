kind = "block"
kit = "asap7"

# ceiling on synthesised cells: twice the 50,000-instance estimate
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 2.0
fakeram_256x128 = 4.0

# clocks

[[timing.clock]]
name = ["clk_core", "rclk0", "rclk1"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# read-return lanes, timed from the forwarded clock at its pin

[[timing.port]]
name = ["phy_rd0_*"]
modes = ["func"]
input_ns = [0.100, 0.500]
against = "pin"

[[timing.port]]
name = ["phy_rd1_*"]
modes = ["func"]
input_ns = [0.100, 0.500]
against = "pin"

# PHY commands and write data

[[timing.port]]
name = ["phy_cmd*", "phy_wr_*"]
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

# ingress and egress neighbours

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["eg_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# scan ports in both modes, every port in shift

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads

[[timing.port]]
name = ["clk_core", "rclk0", "rclk1"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# sustained throughput, in every run that measures it (one per refresh mode):
# one bundle written and one read every 12 core cycles

[[goal]]
figure = "bench_max_cycles_per_bundle"
max = 12.0

# read return, slot already due and no contention: PHY pins to egress

[[goal]]
figure = "bench_max_read_return_cycles"
max = 11.0

# outline at the starting utilisation of 53%, fixed at RTL freeze

[[goal]]
figure = "die_area_um2"
max = 65000.0
