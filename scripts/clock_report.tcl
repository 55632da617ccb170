# Insertion delay and skew of clk_core and of each lane's capture flops, at
# one corner a session, from a routed database with extracted parasitics.
#   CORNER=ss ODB=... SPEF=... openroad -exit scripts/clock_report.tcl
# Insertion is the latest rising-edge arrival at a sink, late derate
# included; skew is the spread of those arrivals over the group. The
# clk_core group is every sink of the clock, the SRAMs included.
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/backend/final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "build/backend/final.spef"}]
set corner $::env(CORNER)
set insertion_limit 350.0
set skew_limit 80.0

foreach file [list $odb $spef] {
  if {![file exists $file]} {
    error "clock_report: no $file"
  }
}
set libs [dict get {ss LIBS_SS ff LIBS_FF} $corner]
foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $odb
read_spef $spef
set ::clock_tree_built 1
read_sdc sdc/func.sdc
read_spef $spef
set_propagated_clock [all_clocks]

# latest rising arrival at each register clock pin, in ps
proc arrivals {pins clock} {
  set found {}
  foreach pin $pins {
    if {[get_name [get_property $pin clocks]] ne $clock} {
      error "clock_report: [get_full_name $pin] is not clocked by $clock alone"
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      error "clock_report: no clock arrival at [get_full_name $pin]"
    }
    lappend found [expr {[$path arrival] * 1e12}]
  }
  return $found
}

# worst slack of the paths from the given ports, in ps
proc port_slack {ports side} {
  set path [lindex [find_timing_paths -from $ports -path_delay $side] 0]
  if {$path eq ""} {
    error "clock_report: no timed path from [get_full_name [lindex $ports 0]]"
  }
  return [get_property $path slack]
}

set failed 0
proc judge {label values} {
  set insertion [tcl::mathfunc::max {*}$values]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$values]}]
  if {$insertion > $::insertion_limit || $skew > $::skew_limit} {
    incr ::failed
    set verdict "FAILS"
  } else {
    set verdict "within limits"
  }
  return [list $insertion $skew $verdict]
}

# every clk_core sink: register clock pins and the SRAMs' clock pins
set flop_pins {}
set sram_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_name $clocks] ne "clk_core"} continue
  if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend flop_pins $pin
  }
}
foreach pin [get_pins -hierarchical */clk] {
  if {[string match fakeram_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sram_pins $pin
  }
}
set sinks [all_registers -clock clk_core -clock_pins]
if {![llength $flop_pins]} {
  error "clock_report: no register on clk_core"
}
if {[llength $sram_pins] != 16} {
  error "clock_report: [llength $sram_pins] SRAM clock pins, not 16"
}
if {[llength $sinks] != [llength $flop_pins] + [llength $sram_pins]} {
  error "clock_report: [llength $sinks] clk_core sinks, but [llength $flop_pins] registers and [llength $sram_pins] SRAMs"
}
set flop_arrivals [arrivals $flop_pins clk_core]
set sram_arrivals [arrivals $sram_pins clk_core]
foreach pin $sram_pins arrival $sram_arrivals {
  puts [format "clock_report: %s clk_core SRAM %s arrival %.1f ps" $corner [get_full_name $pin] $arrival]
}
puts [format "clock_report: %s clk_core registers %.1f to %.1f ps, SRAMs %.1f to %.1f ps" $corner \
  [tcl::mathfunc::min {*}$flop_arrivals] [tcl::mathfunc::max {*}$flop_arrivals] \
  [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]]
lassign [judge clk_core [concat $flop_arrivals $sram_arrivals]] insertion skew verdict
puts [format "clock_report: %s clk_core insertion %.1f ps skew %.1f ps over %d registers and %d SRAMs, %s" \
  $corner $insertion $skew [llength $flop_pins] [llength $sram_pins] $verdict]

foreach lane {0 1} {
  set capture [get_pins "u_capture$lane.capture_data*/CLK u_capture$lane.capture_valid*/CLK"]
  if {[llength $capture] != 257} {
    error "clock_report: lane $lane has [llength $capture] capture flops"
  }
  lassign [judge rclk$lane [arrivals $capture rclk$lane]] insertion skew verdict
  set inputs [get_ports "phy_rd${lane}_valid phy_rd${lane}_data*"]
  puts [format "clock_report: %s lane%d insertion %.1f ps skew %.1f ps over %d capture flops, input setup %.1f ps hold %.1f ps, %s" \
    $corner $lane $insertion $skew [llength $capture] [port_slack $inputs max] [port_slack $inputs min] $verdict]
}

if {$failed} {
  puts "clock_report: $failed clocks over $insertion_limit ps insertion or $skew_limit ps skew"
  exit 1
}
puts "clock_report: $corner passed"
