# hand-off views of the routed block, one corner a session
set out $::env(OUT)
set corner $::env(CORNER)
set views $out/views
file mkdir $views

set libs [dict get {ss LIBS_SS ff LIBS_FF} $corner]
foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $out/final.odb

# The model's SDC leaves out the ports' driving cells, which the timing model
# would otherwise count into every arc from a port.
set channel [open sdc/func.sdc]
set lines [lmap line [split [read $channel] "\n"] {
  if {[string match set_driving_cell* [string trim $line]]} continue
  set line
}]
close $channel
set model_sdc $views/$::env(TOP)_model.sdc
set channel [open $model_sdc w]
puts $channel [join $lines "\n"]
close $channel

# The ports' loads count only once the parasitics are read after the SDC.
read_spef $out/final.spef
set ::clock_tree_built 1
read_sdc $model_sdc
read_spef $out/final.spef

write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $views/$::env(TOP)_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef
  file copy -force $out/final.spef $views/$::env(TOP).spef
  file copy -force $out/final.gds $views/$::env(TOP).gds
  file copy -force $out/final.v $views/$::env(TOP).v
  file copy -force sdc/func.sdc $views/$::env(TOP)_func.sdc
  file copy -force sdc/shift.sdc $views/$::env(TOP)_shift.sdc
}
