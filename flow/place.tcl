source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/stitch.tcl
source $::env(FLOW_DIR)/capture.tcl
read_db $out/scan.odb
set block [ord::get_db_block]
set_parasitics
read_constraints $::env(SDC)
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFF* */DH* */DLL*}]
hold_back_vt {R SL}

place_capture_strips

# input ports
# Each input port drives one buffer of its own and no logic directly.
# buffer_ports skips the clock ports and inputs under case analysis
# (scan_en), so those left are buffered by insert_buffer. The scan ports
# reach their chains only when the chains are stitched, and are buffered then.
# Buffer names carry no brackets, which the parasitics readers do not match
# between the netlist and the SPEF.
proc buffer_port {bterm} {
  set name [string map {[ _ ] {}} [$bterm getName]]
  if {[$bterm getIoType] eq "OUTPUT"} {
    # the port alone, since a chain's last flop can also drive logic
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_ports [$bterm getName]] -buffer_name ${name}_buffer
  } else {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$bterm getNet] getName] -buffer_name ${name}_buffer
  }
}
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_L
set clock_ports {clk_core rclk0 rclk1}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
  if {[string match scan_in* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "place: input port [$bterm getName] is not connected"
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[string match BUF* [$master getName]]} continue
  }
  buffer_port $bterm
}

# global placement with timing
# Cells are spread over the whole core, so the target density keeps logic
# near its pins and SRAMs instead of filling every free area evenly. One
# timing-driven pass, whose buffering and sizing are kept, is made at 40%
# overflow: the pass takes most of the run, and the default two passes gave
# less slack.
global_placement -timing_driven -timing_driven_net_reweight_overflow {40} -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

restore_capture_fences

# tie cells
# Synthesis gives each constant one tie cell, whose single output then
# reached 246 inputs (slews up to 4.2 ns in run second-route). Each load
# gets a tie cell of its own next to it.
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H
stitch_chains
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
    buffer_port $bterm
  }
}
global_connect
check_constrained

# electrical repair and legal placement
estimate_parasitics -placement
# At most 32 loads a net before routing. Placement repair judges slew on
# its own wire estimate, which read 199 to 223 ps on one placement buffer's
# net into 96 write-buffer pins that extracted at 414 ps against the 320 ps
# limit after detailed routing (runs seventh-route and beatless-laid-out),
# too late to repair without rerouting. With the limit, signal nets over 32
# loads fell from 570 to 54 (the rest are scan enable, resets and the like)
# for 764 more instances.
set_max_fanout 32 [current_design]
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_worst_slack -min

# worst paths by group
set picker {}
foreach register [all_registers -cells] {
  if {[string match u_picker.* [get_full_name $register]]} {
    lappend picker $register
  }
}
set groups [list \
  "worst of all" {} \
  "picker loop" [list -from $picker -to $picker] \
  "elastic buffer into the reorder SRAMs" [list -from [get_cells u_capture*.eb_storage*] -to [get_cells u_reorder.*.u_macro]] \
  "SRAM reads" [list -from [get_cells *.u_macro]] \
  "ingress ports" [list -from [get_ports {in_desc_valid in_desc_word* in_desc_tag* in_data_valid in_data_last in_data_tag* in_data_payload*}]] \
  "ingress ready" [list -to [get_ports {in_desc_ready in_data_ready}]] \
  "egress ports" [list -to [get_ports eg_*]] \
  "PHY command and write ports" [list -to [get_ports {phy_cmd* phy_wr_*}]] \
  "read lanes" [list -from [get_ports {phy_rd0_* phy_rd1_*}]]]
set channel [open $out/place.timing.txt w]
close $channel
foreach {title query} $groups {
  set channel [open $out/place.timing.txt a]
  puts $channel $title
  close $channel
  report_checks {*}$query -path_delay max -format summary >> $out/place.timing.txt
}
foreach {title query} $groups {
  report_checks {*}$query -path_delay max -fields {fanout capacitance slew} -digits 1 >> $out/place.timing.txt
}

global_connect
check_supplies
write_db $out/placed.odb
write_def $out/placed.def
