# Hold slack error of the scan-in pins on a routed database, by whether the
# scan flop and the flop that shifts into it hang on the same clock leaf net.
# The error is the estimate's hold slack less the extracted one, at one
# corner, for each of the two estimates that the flow repairs against: the
# placement estimate of the clock stage (clock wires as M5) and the global
# route estimate of the routing stage. Run from the project root:
#   CORNER=ff ODB=... SPEF=... OUT=report.txt openroad -exit scripts/hold_error.tcl
# with the flow's environment (flow.env). The script fails on a missing
# input, a SPEF that leaves a driver with loads unannotated, a scan-in pin
# whose scan predecessor cannot be traced, or an empty class.
foreach name {CORNER ODB SPEF OUT FLOW_DIR} {
  if {![info exists ::env($name)]} {
    error "hold_error: $name is not set"
  }
}
set corner $::env(CORNER)
foreach file [list $::env(ODB) $::env(SPEF)] {
  if {![file exists $file]} {
    error "hold_error: no $file"
  }
}
if {![dict exists {ss LIBS_SS ff LIBS_FF} $corner]} {
  error "hold_error: corner $corner is neither ss nor ff"
}
foreach lib [concat $::env([dict get {ss LIBS_SS ff LIBS_FF} $corner]) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set ::clock_tree_built 1
read_sdc sdc/func.sdc
set_propagated_clock [all_clocks]

# each scan flop's predecessor in its chain, through any buffers and delay cells
set classes {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    error "hold_error: [$inst getName] has no scan input"
  }
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "hold_error: cannot trace the scan input of [$inst getName] past [[$driver getInst] getName]"
    }
    set driver [[$input getNet] getFirstOutput]
  }
  # the first flop of a chain is fed from its port
  if {$driver eq "NULL"} continue
  set leaf [[$inst findITerm CLK] getNet]
  set previous_leaf [[[$driver getInst] findITerm CLK] getNet]
  dict set classes "[$inst getName]/SI" [expr {$leaf eq $previous_leaf ? "same" : "other"}]
}

# hold slack of every scan-in pin within the window, in ps, by the database's
# names (the timer's escape brackets differently)
set window 60.0
proc endpoint_slacks {} {
  set found {}
  foreach path [find_timing_paths -path_delay min -slack_max $::window \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] ne "SI"} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    dict set found "[$inst getName]/SI" [get_property $path slack]
  }
  return $found
}

set_wire_rc -clock -layer M5
estimate_parasitics -placement
set placement [endpoint_slacks]

# the routing stage's global route (flow/groute.tcl)
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.15
global_route -congestion_iterations 100
estimate_parasitics -global_routing
set routing [endpoint_slacks]

read_spef $::env(SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "hold_error: cannot read the parasitic annotation report:\n$annotation"
}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins $name]
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]}]
  if {$loads && ![string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
    error "hold_error: [get_full_name $pin] is not annotated by $::env(SPEF)"
  }
}
set extracted [endpoint_slacks]

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  set index [expr {min([llength $sorted] - 1, int(ceil($fraction * [llength $sorted])) - 1)}]
  return [lindex $sorted [expr {max(0, $index)}]]
}
set channel [open $::env(OUT) w]
puts $channel "Hold slack error of scan-in pins, estimate minus extracted, ps, at [string toupper $corner]"
puts $channel "(positive: the estimate is optimistic), on pins within $window ps both ways;"
puts $channel "$::env(ODB) with $::env(SPEF) (scripts/hold_error.tcl)"
puts $channel ""
puts $channel [format "%-10s %-6s %7s %7s %7s %7s %7s %7s %7s %9s" estimate leaf count mean p50 p90 p99 p99.9 max "min slack"]
foreach {estimate slacks} [list placement $placement routing $routing] {
  foreach class {same other} {
    set values {}
    set lowest {}
    dict for {pin slack} $extracted {
      if {![dict exists $classes $pin] || [dict get $classes $pin] ne $class} continue
      if {![dict exists $slacks $pin]} continue
      lappend values [expr {[dict get $slacks $pin] - $slack}]
      lappend lowest $slack
    }
    if {![llength $values]} {
      error "hold_error: no scan-in pin on the $class leaf lies within $window ps both ways"
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    puts $channel [format "%-10s %-6s %7d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %9.1f" $estimate $class \
      [llength $values] $mean [percentile $values 0.5] [percentile $values 0.9] [percentile $values 0.99] \
      [percentile $values 0.999] [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$lowest]]
  }
}
close $channel
puts "hold_error: wrote $::env(OUT)"
