source $::env(FLOW_DIR)/setup.tcl
read_db $out/groute.odb
set block [ord::get_db_block]

# detailed route
# Signals keep to the global router's layers, M2 to M7 with pin access on
# M1, and the supply straps on M8 and M9 stay as drawn.
set_routing_layers -signal M2-M7 -clock M6-M7
detailed_route -output_drc $out/droute.drc.rpt -output_maze $out/droute.maze.log \
  -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1

set antenna_nets [check_antennas -report_file $out/droute.antenna.txt]
if {$antenna_nets} {
  error "droute: $antenna_nets nets break the antenna rules"
}

# violations left by the router, one marker a line in its report
set markers 0
if {[file exists $out/droute.drc.rpt]} {
  set channel [open $out/droute.drc.rpt]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $channel
}
puts "droute: $markers violations left"

global_connect
check_supplies
write_db $out/route.odb
