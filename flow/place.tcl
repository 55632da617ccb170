source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/stitch.tcl
read_db $out/scan.odb
set block [ord::get_db_block]
set_parasitics
read_constraints $::env(SDC)
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFF* */DH* */DLL*}]
hold_back_vt {R SL}

# global placement with timing
# Cells are spread over the whole core, so the target density keeps logic
# near its pins and SRAMs instead of filling every free area evenly.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

stitch_chains
global_connect
check_constrained

# electrical repair and legal placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end > $out/place.timing.txt
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 >> $out/place.timing.txt

global_connect
check_supplies
write_db $out/placed.odb
write_def $out/placed.def
