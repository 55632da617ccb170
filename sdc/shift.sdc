source /opt/signoff/sdc.tcl

# one scan clock drives all three clock ports
create_clock -name scan_clk -period 10000 [get_ports {clk_core rclk0 rclk1}]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# every chain shifts
set_case_analysis 1 [get_ports scan_en]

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

# every port, against the mean scan clock arrival at the registers
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$scan -min 0 [all_inputs -no_clocks]
set_output_delay {*}$scan -max 4000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]

# read clock crossings
# In this mode one scan clock drives the core tree and both lane trees, so
# the functional crossings become paths within one clock, timed for hold
# between trees some 150 ps apart at SS. Each ends on the D pin of a
# synchroniser's first stage, a scan flop whose scan enable is held at 1 here,
# so its D pin is not selected and what it would capture is never shifted.
# No scan path crosses: each chain keeps to one functional clock domain (scan
# plan; flow/stitch.tcl builds the chains by clock source), so the SI pins,
# which carry the shift, are not named. Setup has the 10 ns period.
# The elastic-buffer words are written into the reorder SRAMs. No chain
# passes through an SRAM, and what an SRAM takes in while the chains shift is
# never shifted out, so its inputs from those words are not timed for hold
# here either. What an SRAM takes in during shift stays in it, and a capture
# cycle that reads it would see it: this holds only for a test program that
# takes the SRAMs' outputs as unknown in capture.
# scripts/shift_exceptions.py proves both structural facts on the final
# netlist.
foreach lane {0 1} {
  set_false_path -hold -from [get_cells u_capture$lane.eb_storage*] -to [get_cells u_reorder.*.u_macro]
  set gray_pointer [get_cells [list "u_capture$lane.eb_wr_ptr_gray*" "u_capture$lane.write_ptr\[3\]*"]]
  set_false_path -hold -from $gray_pointer -to [get_pins u_lane$lane.u_pointer_sync.stage1*/D]
  set_false_path -hold -from [get_cells u_capture$lane.write_side_ready*] \
    -to [get_pins u_lane$lane.u_ready_sync.stage1*/D]
  set_false_path -hold -from [get_cells u_capture$lane.reset_echo*] \
    -to [get_pins u_lane$lane.u_echo_sync.stage1*/D]
  set_false_path -hold -from [get_cells u_lane$lane.reset_request*] \
    -to [get_pins u_capture$lane.u_request_sync.stage1*/D]
}

# asynchronous resets
# Each reset input is asynchronous at the pin and enters only synchronisers,
# as in functional operation. Their first stages are scan flops whose scan
# enable is held at 1 here, so their D pins are not selected: hold has no
# meaning there, and the bound on the release is the shift period, as the
# functional bound is the functional period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_core_n] \
  -to [get_cells {u_core_reset.stage1_n* u_capture0.u_core_reset.stage1_n* u_capture1.u_core_reset.stage1_n*}]
foreach lane {0 1} {
  set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_rd${lane}_n] \
    -to [get_cells "u_capture$lane.u_lane_reset.stage1_n* u_lane$lane.u_lane_reset.stage1_n*"]
}
set_false_path -hold -from [get_ports {rst_core_n rst_rd0_n rst_rd1_n}]
