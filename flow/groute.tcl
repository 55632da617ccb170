source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/restitch.tcl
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
# Slews are repaired with a quarter in hand, because the extracted routes of
# run third-route raised them by up to 24% over this estimate (0.397 ns on
# 87 pins against the 0.32 ns limit at SS).
global_route -start_incremental
repair_design -slew_margin 25
# The setup margin covers the step from the global-route estimate to the
# extracted routes, which cost up to 40 ps on the first run. A hold margin of
# 20 ps brought 7,851 endpoints into repair, which had not ended after 20
# minutes, so hold keeps the clock stage's 10 ps.
repair_timing -setup -setup_margin 25 -repair_tns 100
repair_timing -hold -hold_margin 10

# scan-in pins and core inputs keep 15 ps of hold at FF
# A scan path is a short wire from one flop to its neighbour, so its hold
# slack is the clock skew between the two, which moved by more than 11 ps from
# this estimate to the extracted routes: two scan-in pins missed by 1.4 ps at
# FF in run second-route. Each scan-in pin under 15 ps at FF gets a delay cell.
# A chain's first flop is fed from its scan_in port, which this session times
# against its own clock's mean arrival (sdc/func.sdc). Shift mode times every
# port against the scan clock's mean over all three trees, which the shorter
# lane trees pull earlier, so a core chain's first flop has that much less
# hold there: scan_in[7] and scan_in[8] missed by 8.6 and 0.8 ps at FF in
# run fourth-route's sign-off run. The same holds for every input that this
# session times against the core clock: in_desc_word[9] reached its ingress
# flop with 3.9 ps at FF here and missed by 9.1 ps at FF in shift mode in the
# sign-off run of run eighth-route. Pins fed from such a port keep the
# difference on top of the 15 ps, and get a delay cell when short of it.
proc mean_latency_ps {corner clocks} {
  set sum 0.0
  set count 0
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if {$clock ni $clocks} continue
    dict for {pin corners} $pins {
      set sum [expr {$sum + [dict get $corners $corner]}]
      incr count
    }
  }
  return [expr {$sum / $count * 1e12}]
}
set shift_offset [expr {max(0.0, [mean_latency_ps ff clk_core] - [mean_latency_ps ff {clk_core rclk0 rclk1}])}]
puts [format "groute: pins fed from a core port keep %.1f ps more hold at FF for shift mode" $shift_offset]
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}
# A core input's delay cell goes on the path's first pin past the input
# buffer, so that the flop's other paths keep their setup: at the flop's own
# pin it took 7.4 ps of setup from an ingress flop at this stage.
proc short_hold_pins {margin extra} {
  set found {}
  foreach path [find_timing_paths -path_delay min -scenes ff -slack_max [expr {$margin + $extra}] \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set from_port [llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]]
    if {$from_port && [get_name [get_property $path startpoint_clock]] eq "clk_core"} {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[llength [get_ports -quiet [get_full_name $pin]]] || [get_property $pin direction] ne "input"} continue
        if {![regexp {^(BUF|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} break
      }
      lappend found [list [get_full_name $endpoint] [get_full_name $pin]]
    } elseif {[get_property $endpoint lib_pin_name] eq "SI" &&
              [get_property $path slack] < ([dict exists $::same_leaf [get_full_name $endpoint]] ? $::same_leaf_margin : $margin)} {
      lappend found [list [get_full_name $endpoint] [get_full_name $endpoint]]
    }
  }
  return $found
}
# A scan-in pin that shifts from a flop on its own clock leaf keeps the clock
# stage's 9 ps instead (flow/cts.tcl): its error from this estimate to the
# extracted routes was 8.1 ps at the 99.9th percentile in release 1.0, against
# 14.5 ps on the other scan-in pins (scripts/hold_error.tcl,
# runs/hold-buffers.rst).
set same_leaf_margin 9
set same_leaf {}
foreach pin [same_leaf_scan_pins] {
  dict set same_leaf [get_full_name $pin] 1
}
set hold_delays {}
foreach entry [short_hold_pins 15 $shift_offset] {
  lassign $entry endpoint load
  set box [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $load]]] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  dict set hold_delays $endpoint [get_full_name [insert_buffer -buffer_cell [lindex $delay_cells 0] \
    -load_pins [list [get_pins $load]] -location $location -buffer_name scan_hold]]
}
puts "groute: [dict size $hold_delays] scan-in and core input pins short of hold at FF given a delay cell"

# Every chain's first flop gets a delay cell as well. Once the chains follow
# the clock leaves, a chain's head can lie across the die from its scan_in
# port, and the hold estimate of that long wire is far off: in run
# rtl-repairs scan_in[2] reached its head 146 um away with more than the
# margin here, and missed by 2.0 ps at FF after routing (13.5 ps in shift
# mode).
set heads [lmap path [find_timing_paths -from [get_ports scan_in*] -path_delay min -scenes ff \
                        -group_path_count 1000 -endpoint_path_count 1] {
  get_full_name [get_property $path endpoint]
}]
set head_delays 0
foreach endpoint $heads {
  if {[dict exists $hold_delays $endpoint]} continue
  set box [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $endpoint]]] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  dict set hold_delays $endpoint [get_full_name [insert_buffer -buffer_cell [lindex $delay_cells 0] \
    -load_pins [list [get_pins $endpoint]] -location $location -buffer_name scan_hold]]
  incr head_delays
}
puts "groute: $head_delays more chain heads given a delay cell, [llength $heads] heads in all"
estimate_parasitics -global_routing
for {set size 1} {$size < [llength $delay_cells] && [dict size $hold_delays]} {incr size} {
  set short [lmap entry [short_hold_pins 15 $shift_offset] {
    set endpoint [lindex $entry 0]
    if {![dict exists $hold_delays $endpoint]} continue
    dict get $hold_delays $endpoint
  }]
  foreach name [lsort -unique $short] {
    replace_cell [get_cells $name] [lindex $delay_cells $size]
  }
  puts "groute: [llength $short] hold delay cells sized up to [lindex $delay_cells $size]"
  if {![llength $short]} break
  estimate_parasitics -global_routing
}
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
