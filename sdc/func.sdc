source /opt/signoff/sdc.tcl

set period 1111

# clocks
create_clock -name clk_core -period $period [get_ports clk_core]
create_clock -name rclk0 -period $period [get_ports rclk0]
create_clock -name rclk1 -period $period [get_ports rclk1]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan enable is low in functional operation
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so their delays take a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk_core rclk0 rclk1}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5.0 [all_outputs]

# ingress, against the mean core clock arrival at the registers
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 500 [get_ports {in_desc_valid in_desc_word* in_desc_tag* in_data_valid in_data_last in_data_tag* in_data_payload*}]
set_input_delay {*}$core -min 0 [get_ports {in_desc_valid in_desc_word* in_desc_tag* in_data_valid in_data_last in_data_tag* in_data_payload*}]
set_output_delay {*}$core -max 500 [get_ports {in_desc_ready in_data_ready}]
set_output_delay {*}$core -min 0 [get_ports {in_desc_ready in_data_ready}]

# egress
set_output_delay {*}$core -max 450 [get_ports eg_*]
set_output_delay {*}$core -min 0 [get_ports eg_*]

# commands and write data to the abutting PHY
set_output_delay {*}$core -max 390 [get_ports {phy_cmd0_* phy_cmd1_* phy_wr_*}]
set_output_delay {*}$core -min 0 [get_ports {phy_cmd0_* phy_cmd1_* phy_wr_*}]

# read lanes, launched by the forwarded clock at its pin
set_input_delay -clock rclk0 -max 500 [get_ports {phy_rd0_valid phy_rd0_data*}]
set_input_delay -clock rclk0 -min 100 [get_ports {phy_rd0_valid phy_rd0_data*}]
set_input_delay -clock rclk1 -max 500 [get_ports {phy_rd1_valid phy_rd1_data*}]
set_input_delay -clock rclk1 -min 100 [get_ports {phy_rd1_valid phy_rd1_data*}]

# scan ports
# The core chains come first and each read clock has the last four pairs,
# so the split follows the width of the scan buses.
set lane_chains 4
set core_chains [expr {[llength [get_ports scan_in*]] - 2 * $lane_chains}]
set_input_delay {*}$core -max 445 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set chain 0
foreach {clock count} [list clk_core $core_chains rclk0 $lane_chains rclk1 $lane_chains] {
  set arrival [at_mean_arrival $clock]
  for {set last [expr {$chain + $count}]} {$chain < $last} {incr chain} {
    set_input_delay {*}$arrival -max 445 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$arrival -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$arrival -max 445 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$arrival -min 0 [get_ports "scan_out\[$chain\]"]
  }
}

# asynchronous resets
# Each reset input is asynchronous at the pin and enters only synchronisers.
# The bound keeps the release within one cycle of the far synchroniser, and
# hold has no meaning for an asynchronous input.
set_max_delay -ignore_clock_latency $period -from [get_ports rst_core_n] \
  -to [get_cells {u_core_reset.stage1_n* u_capture0.u_core_reset.stage1_n* u_capture1.u_core_reset.stage1_n*}]
set_false_path -hold -from [get_ports rst_core_n]
foreach lane {0 1} {
  # the lane reset reaches the synchronisers of its read clock and of the core
  set_max_delay -ignore_clock_latency $period -from [get_ports rst_rd${lane}_n] \
    -to [get_cells "u_capture$lane.u_lane_reset.stage1_n* u_lane$lane.u_lane_reset.stage1_n*"]
  set_false_path -hold -from [get_ports rst_rd${lane}_n]
}

# read clock crossings
foreach lane {0 1} {
  # The Gray write pointer changes one bit a write, so its bits must reach the
  # core synchroniser within one read clock period of each other. Its top bit
  # equals the binary pointer's, and synthesis keeps one register for both.
  set gray_pointer [get_cells [list "u_capture$lane.eb_wr_ptr_gray*" "u_capture$lane.write_ptr\[3\]*"]]
  set_max_delay -ignore_clock_latency $period -from $gray_pointer \
    -to [get_cells u_lane$lane.u_pointer_sync.stage1*]
  set_false_path -hold -from $gray_pointer \
    -to [get_cells u_lane$lane.u_pointer_sync.stage1*]

  # the write side leaves reset once, and the core synchronises the flag
  set_max_delay -ignore_clock_latency $period -from [get_cells u_capture$lane.write_side_ready*] \
    -to [get_cells u_lane$lane.u_ready_sync.stage1*]
  set_false_path -hold -from [get_cells u_capture$lane.write_side_ready*] \
    -to [get_cells u_lane$lane.u_ready_sync.stage1*]

  # the reset request and its echo each change only while a reset acts, and
  # each is synchronised on the far side
  set_max_delay -ignore_clock_latency $period -from [get_cells u_capture$lane.reset_echo*] \
    -to [get_cells u_lane$lane.u_echo_sync.stage1*]
  set_false_path -hold -from [get_cells u_capture$lane.reset_echo*] \
    -to [get_cells u_lane$lane.u_echo_sync.stage1*]
  set_max_delay -ignore_clock_latency $period -from [get_cells u_lane$lane.reset_request*] \
    -to [get_cells u_capture$lane.u_request_sync.stage1*]
  set_false_path -hold -from [get_cells u_lane$lane.reset_request*] \
    -to [get_cells u_capture$lane.u_request_sync.stage1*]

  # A storage word is written with its pointer update and is read by the core
  # only after the pointer has passed the two-flop synchroniser, so it is
  # stable for at least two core cycles before the reorder SRAM samples it.
  set_max_delay -ignore_clock_latency $period -from [get_cells u_capture$lane.eb_storage*] \
    -to [get_clocks clk_core]
  set_false_path -hold -from [get_cells u_capture$lane.eb_storage*] -to [get_clocks clk_core]
}
