source $::env(FLOW_DIR)/setup.tcl
read_db $out/cts.odb
set block [ord::get_db_block]
set_parasitics
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFF* */DH* */DLL*}]
hold_back_vt R
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L}]

# scan enable tree
# Case analysis holds scan_en constant in both modes, so repair has never
# seen its 20,000 loads. It is repaired with the case lifted, and the new
# buffers are legalised before routing.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# routing layers
# The router keeps the clock range for clock nets that drive no register:
# the trunk and the upper levels of the trees run on M6 and M7, the leaves
# with the signals.
set_routing_layers -signal M2-M7 -clock M6-M7

# Followpins take part of M2, and the SRAM channels gather pins on M4 and M5,
# so the lower layers keep more room for pin access than the upper ones.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.15

pin_access
global_route -congestion_iterations 100 -congestion_report_file $out/groute.congestion.rpt -verbose

estimate_parasitics -global_routing
foreach corner {ss ff} {
  puts [format "groute: before repair, %s setup %.1f ps (tns %.0f), hold %.1f ps (tns %.0f)" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}

# repair against the routed estimate, rerouting what moved
global_route -start_incremental
repair_design
# The setup margin covers the step from the global-route estimate to the
# extracted routes, which cost up to 40 ps on the first run. A hold margin of
# 20 ps brought 7,851 endpoints into repair, which had not ended after 20
# minutes, so hold keeps the clock stage's 10 ps.
repair_timing -setup -setup_margin 25 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/groute.congestion_repair.rpt

# antennas
# The kit's technology LEF has no antenna rules, so this finds nothing
# unless the LEF changes; a violation stops the flow.
set antenna_nets [check_antennas -report_file $out/groute.antenna.txt]
if {$antenna_nets} {
  error "groute: $antenna_nets nets break the antenna rules"
}

estimate_parasitics -global_routing
foreach corner {ss ff} {
  puts [format "groute: %s setup %.1f ps (tns %.0f), hold %.1f ps (tns %.0f)" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
foreach clock {clk_core rclk0 rclk1} {
  report_clock_latency -clocks $clock
}
report_wire_length -net [lmap net [$block getNets] {
  if {![string match clock_trunk_* [$net getName]] && [$net getName] ne "clock_tap"} continue
  $net getName
}] -global_route -verbose
report_checks -path_delay max -group_path_count 5 -format end > $out/groute.timing.txt
report_checks -path_delay min -group_path_count 5 -format end >> $out/groute.timing.txt
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 >> $out/groute.timing.txt

global_connect
check_supplies
write_guides $out/groute.guide
write_db $out/groute.odb
