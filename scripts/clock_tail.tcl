# Where the core clock's latest registers sit: arrivals of clk_core at every
# register clock pin at SS, split into the registers behind the window entry
# clock gates and the rest, with the buffer path of the latest ones.
#   MODE=spef ODB=... SPEF=...        routed database with extracted parasitics
#   MODE=groute ODB=... THREADS=n     a clock-stage database, globally routed
#                                     here with the flow's layer settings
#   MODE=placement ODB=...            a clock-stage database at the placement
#                                     estimate of the clock stage (M5 wires)
#   openroad -exit scripts/clock_tail.tcl
# Arrivals are the latest rising ones, in ps. This is a diagnostic for the
# clock stage; the limits are judged by scripts/clock_report.tcl.
set mode $::env(MODE)
if {$mode ni {spef groute placement}} {
  error "clock_tail: MODE must be spef, groute or placement"
}
if {![file exists $::env(ODB)]} {
  error "clock_tail: no $::env(ODB)"
}
foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc sdc/func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
switch $mode {
  spef {
    if {![file exists $::env(SPEF)]} {
      error "clock_tail: no $::env(SPEF)"
    }
    read_spef $::env(SPEF)
  }
  groute {
    # the settings of flow/groute.tcl
    set_thread_count $::env(THREADS)
    set_routing_layers -signal M2-M7 -clock M6-M7
    set_global_routing_layer_adjustment M2 0.50
    set_global_routing_layer_adjustment M3 0.30
    set_global_routing_layer_adjustment M4 0.20
    set_global_routing_layer_adjustment M5-M7 0.15
    pin_access
    global_route -congestion_iterations 100 -verbose
    estimate_parasitics -global_routing
  }
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}

proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    sta::worst_slack -max
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  }
  if {$path eq "NULL"} {
    error "clock_tail: no arrival at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e12}]
}

# the buffer path up from a register, and whether a clock gate is on it
proc path_up {inst} {
  set iterm [$inst findITerm CLK]
  set stages {}
  set gated 0
  while 1 {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set up [$driver getInst]
    set master [[$up getMaster] getName]
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    if {[string match ICG* $master]} {
      set gated 1
    }
    lassign [$driver getAvgXY] found x y
    set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
    lappend stages [format "%s (%s, %d loads, %.0f %.0f um) %.1f" [$up getName] $master $loads \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [arrival [sta::find_pin "[$up getName]/$input"]]]
    set iterm [$up findITerm $input]
    if {$iterm eq "NULL"} break
  }
  return [list $gated $stages]
}

set found {}
foreach pin [get_pins -hierarchical */CLK] {
  if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_name $clocks] ne "clk_core"} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [path_up $inst] gated stages
  lappend found [list [arrival $pin] $gated [get_full_name $pin] $stages]
}
if {![llength $found]} {
  error "clock_tail: no register on clk_core"
}
set found [lsort -real -index 0 $found]

proc summary {label values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {!$count} {
    error "clock_tail: no $label registers"
  }
  puts [format "clock_tail: %s %s, %d registers: min %.1f median %.1f p99 %.1f max %.1f ps" $::mode $label \
    $count [lindex $values 0] [lindex $values [expr {$count / 2}]] \
    [lindex $values [expr {$count * 99 / 100}]] [lindex $values end]]
}
summary all [lmap entry $found {lindex $entry 0}]
summary gated [lmap entry $found {if {![lindex $entry 1]} continue; lindex $entry 0}]
summary register [lmap entry $found {if {[lindex $entry 1]} continue; lindex $entry 0}]
foreach kind {1 0} label {gated register} {
  set shown 0
  foreach entry [lreverse $found] {
    lassign $entry at gated name stages
    if {$gated != $kind} continue
    puts [format "clock_tail: latest %s %.1f ps %s <- %s" $label $at $name [join $stages " <- "]]
    if {[incr shown] == 3} break
  }
}
