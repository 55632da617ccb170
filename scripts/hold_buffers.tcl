# Hold buffers of a routed database: which endpoints they serve, and how far
# the placement estimate of hold slack, against which the clock stage repairs,
# lies from the extracted routes. One corner a session:
#   CORNER=ff ODB=... SPEF=... OUT=report.rst openroad -exit scripts/hold_buffers.tcl
#
# A hold buffer is a cell that timing repair inserted for hold: the clock
# stage's and global route's repair_timing names them hold<N>, global route's
# scan-in delay cells scan_hold<N> and the clock stage's lane delay cells
# lane<L>_delay<N>. Each is given the endpoint of the worst min path through
# it, and that path's startpoint, launch and capture clocks. The timing is
# that of sdc/func.sdc, the mode in which the flow repairs.
#
# The estimate error is measured on this one netlist and placement: every
# endpoint's hold slack with the placement estimate (what the clock stage
# sees), then with the SPEF. The script fails on a missing input, a database
# without hold buffers, a SPEF that leaves a net unannotated, or a buffer
# through which no path is timed.
foreach name {CORNER ODB SPEF OUT} {
  if {![info exists ::env($name)]} {
    error "hold_buffers: $name is not set"
  }
}
set corner $::env(CORNER)
foreach file [list $::env(ODB) $::env(SPEF)] {
  if {![file exists $file]} {
    error "hold_buffers: no $file"
  }
}
if {![dict exists {ss LIBS_SS ff LIBS_FF} $corner]} {
  error "hold_buffers: corner $corner is neither ss nor ff"
}
foreach lib [concat $::env([dict get {ss LIBS_SS ff LIBS_FF} $corner]) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
# the clock stage's estimate of its tree (flow/cts.tcl)
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc sdc/func.sdc
set_propagated_clock [all_clocks]

# the hold buffers, by the name their inserter gives
set kinds {hold {^hold[0-9]+$} scan_hold {^scan_hold[0-9]*$} lane_delay {^lane[01]_delay[0-9]*$}}
set buffers {}
set inserted {}
dict for {kind pattern} $kinds {
  dict set inserted $kind 0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict for {kind pattern} $kinds {
    if {[regexp $pattern $name]} {
      dict set buffers $name $kind
      dict incr inserted $kind
    }
  }
}
if {[dict get $inserted hold] == 0} {
  error "hold_buffers: no hold<N> buffer in $::env(ODB); it is not a repaired database"
}

# hold slack of every endpoint within the window, in ps
set window 60.0
proc endpoint_slacks {} {
  set found {}
  foreach path [find_timing_paths -path_delay min -slack_max $::window \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    dict set found [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $found
}
estimate_parasitics -placement
set estimated [endpoint_slacks]
read_spef $::env(SPEF)

# Tie cells drive their loads by abutment, and the clock stage's dummy loads
# (clkload<N>) drive nothing, so only those may lack parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "hold_buffers: cannot read the parasitic annotation report:\n$annotation"
}
set listed {}
foreach line [split $annotation "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend listed $name
  }
}
if {[llength $listed] != $unannotated} {
  error "hold_buffers: the annotation report lists [llength $listed] of $unannotated unannotated drivers"
}
foreach name $listed {
  set pin [get_pins $name]
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]}]
  if {$loads && ![string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
    error "hold_buffers: [get_full_name $pin] is not annotated by $::env(SPEF)"
  }
}
set extracted [endpoint_slacks]

# what a pin is: a port, a register pin or an SRAM pin
proc pin_kind {pin} {
  if {[llength [get_ports -quiet [get_full_name $pin]]]} {
    return port
  }
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {} lib_pin
  if {[string match fakeram* $ref]} {
    return "SRAM $lib_pin"
  }
  if {[regexp {^(SDF|DFF|ASYNC|ICG)} $ref -> family]} {
    return "$family $lib_pin"
  }
  return "$ref $lib_pin"
}
proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_name $clock]
}

# each buffer's worst min path
set classes {}
set served {}
foreach name [dict keys $buffers] {
  set path [lindex [find_timing_paths -through [get_pins $name/A] -path_delay min] 0]
  if {$path eq ""} {
    error "hold_buffers: no timed path through $name"
  }
  set endpoint [get_property $path endpoint]
  set launch [clock_name [get_property $path startpoint_clock]]
  set capture [clock_name [get_property $path endpoint_clock]]
  set class [list [dict get $buffers $name] [pin_kind $endpoint] [pin_kind [get_property $path startpoint]] \
    $launch $capture [expr {$launch eq $capture ? "no" : "yes"}]]
  dict incr classes $class
  dict set served [get_full_name $endpoint] [lindex $class 1]
}

# estimate error on the endpoints in the window both ways
proc percentile {values fraction} {
  set sorted [lsort -real $values]
  set index [expr {min([llength $sorted] - 1, int(ceil($fraction * [llength $sorted])) - 1)}]
  return [lindex $sorted [expr {max(0, $index)}]]
}
set errors [dict create all {} served {} SI {} D {}]
dict for {endpoint slack} $extracted {
  if {![dict exists $estimated $endpoint]} continue
  set error [expr {[dict get $estimated $endpoint] - $slack}]
  dict lappend errors all $error
  if {[dict exists $served $endpoint]} {
    dict lappend errors served $error
    set lib_pin [lindex [split [dict get $served $endpoint]] end]
    if {$lib_pin in {SI D}} {
      dict lappend errors $lib_pin $error
    }
  }
}
if {![llength [dict get $errors served]]} {
  error "hold_buffers: no endpoint served by a hold buffer lies within $window ps both ways"
}

set channel [open $::env(OUT) w]
puts $channel "Hold buffers of $::env(ODB) at [string toupper $corner] (scripts/hold_buffers.tcl)"
puts $channel ""
dict for {kind n} $inserted {
  puts $channel "- $kind: $n"
}
puts $channel ""
puts $channel "Buffers by the worst min path through each (mode func, sdc/func.sdc):"
puts $channel ""
puts $channel [format "%7s  %-10s  %-14s  %-14s  %-8s  %-8s  %s" count inserter endpoint startpoint launch capture crossing]
set rows {}
dict for {class n} $classes {
  lappend rows [list $n {*}$class]
}
foreach row [lsort -index 0 -integer -decreasing $rows] {
  puts $channel [format "%7d  %-10s  %-14s  %-14s  %-8s  %-8s  %s" {*}$row]
}
puts $channel ""
puts $channel "Hold slack error, placement estimate minus extracted, ps (positive: the estimate is optimistic),"
puts $channel "on endpoints within $window ps both ways:"
puts $channel ""
puts $channel [format "%-8s %7s %7s %7s %7s %7s %7s %7s" endpoints count mean p50 p90 p99 p99.9 max]
foreach group {all served SI D} {
  set values [dict get $errors $group]
  if {![llength $values]} {
    puts $channel [format "%-8s %7d" $group 0]
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  puts $channel [format "%-8s %7d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $group [llength $values] $mean \
    [percentile $values 0.5] [percentile $values 0.9] [percentile $values 0.99] [percentile $values 0.999] \
    [tcl::mathfunc::max {*}$values]]
}
close $channel
puts "hold_buffers: wrote $::env(OUT)"
