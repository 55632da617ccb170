source $::env(FLOW_DIR)/setup.tcl
read_db $out/route.odb
set block [ord::get_db_block]

# threshold-voltage swaps of the ECO stage
set channel [open $out/eco.swaps]
set swaps 0
foreach line [split [read $channel] "\n"] {
  if {$line eq ""} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "finish: cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr swaps
}
close $channel
puts "finish: $swaps cells swapped by the ECO stage"

# names with bare brackets
# Cells and nets that the flow named after a port (scan_in[4]_input876) keep
# the port's brackets unescaped. The SPEF escapes them, and its readers then
# find neither the cell nor the net: in run third-route the 32 scan-input
# nets had no parasitics in sign-off, and its power check stopped. They are
# renamed without brackets; port nets keep their names.
set renamed 0
foreach inst [$block getInsts] {
  if {[regexp {(^|[^\\])[][]} [$inst getName]]} {
    $inst rename [string map {[ _ ] {}} [$inst getName]]
    incr renamed
  }
}
foreach net [$block getNets] {
  if {[regexp {(^|[^\\])[][]} [$net getName]] && [$block findBTerm [$net getName]] eq "NULL"} {
    $net rename [string map {[ _ ] {}} [$net getName]]
    incr renamed
  }
}
puts "finish: $renamed cells and nets renamed without bare brackets"

# fill every row
# Only plain fillers after routing: decap cells carry M1 shapes that can
# break spacing to the routed wires. Each threshold voltage needs its own.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $out/final.v

# GDS, with the platform's layer map
# The technology file names its LEFs relative to the DEF's folder, or the
# stream loses its vias.
set platform $::env(PLATFORM_DIR)
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $out/klayout.lyt \
  --lef-files $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS) \
  --reference-dir $out
set cell_gds [glob $platform/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds]
# The fakeram views ship no layout, so the SRAMs stay empty black boxes.
set ::env(GDS_ALLOW_EMPTY) {fakeram_.*}
exec klayout -zz -rd design_name=$::env(TOP) -rd in_def=$out/final.def \
  -rd in_files=[join $cell_gds " "] -rd seal_file= -rd layer_map= \
  -rd out_file=$out/final.gds -rd tech_file=$out/klayout.lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# extracted parasitics and timing at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef

# The SDC's loads count only once the parasitics are read after it.
set ::clock_tree_built 1
read_constraints $::env(SDC)
foreach corner {ss ff} {
  read_spef -corner $corner $out/final.spef
}
foreach corner {ss ff} {
  puts [format "finish: %s setup %.1f ps (tns %.0f), hold %.1f ps (tns %.0f)" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 5 -format end > $out/finish.timing.txt
report_checks -path_delay min -group_path_count 5 -format end >> $out/finish.timing.txt
report_design_area
