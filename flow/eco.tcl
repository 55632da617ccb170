source $::env(FLOW_DIR)/setup.tcl
read_db $out/route.odb
set block [ord::get_db_block]
set db [ord::get_db]

# extracted parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/routed.spef
set ::clock_tree_built 1
read_constraints $::env(SDC)
foreach corner {ss ff} {
  read_spef -corner $corner $out/routed.spef
}

proc report_slack {stage} {
  foreach corner {ss ff} {
    puts [format "eco: %s, %s setup %.1f ps, hold %.1f ps" $stage $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
}

proc worst {side} {
  return [expr {min([sta::worst_slack $side -corner ss], [sta::worst_slack $side -corner ff])}]
}

report_slack "routed"

# slew and capacitance
# New wires are not routed here: an incremental detailed route of 18 hold
# buffers in run fourth-route left 1.8 million markers after a fifth of its
# first pass and was stopped. Global route repairs slews with a margin, but
# in run fifth-route the extracted routes still left 8 scan-enable pins of
# one 64-pin net up to 5.3 ps over the 320 ps limit at SS, 140 ps at the
# driver and the rest in the wire. A driver of such a net goes to its SLVT
# twin, which has the same footprint and pins and a stronger output stage,
# so every wire stays as routed; a driver that is already SLVT passes the
# swap to the driver of its input. The search runs against 98% of the
# limit, for margin, and whatever still misses the limit itself stops the
# stage.
proc slvt_twin {master} {
  if {![regsub {_ASAP7_75t_[LR]$} [$master getName] {_ASAP7_75t_SL} name]} {
    return NULL
  }
  return [$::db findMaster $name]
}

proc limit_miss_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -verbose
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^Pin (\S+) } $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

proc net_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  return [get_pins -quiet -of_objects $net -filter "direction==output"]
}

set swaps {}
set slew_limit_ps 320.0
set slew_swapped {}
set_max_transition [expr {0.98 * $slew_limit_ps}] [current_design]
for {set round 0} {$round < 4} {incr round} {
  set misses [limit_miss_pins]
  if {![llength $misses]} break
  set targets {}
  foreach name $misses {
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "output"} {
      set pin [net_driver $pin]
    }
    # walk up while the driver is already SLVT
    while {$pin ne ""} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[slvt_twin [$inst getMaster]] ne "NULL"} {
        lappend targets $inst
        break
      }
      set inputs [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction==input"]
      if {![llength $inputs]} break
      set pin [net_driver [lindex $inputs 0]]
    }
  }
  set changed 0
  foreach inst [lsort -unique $targets] {
    $inst swapMaster [slvt_twin [$inst getMaster]]
    lappend swaps [list [$inst getName] [[$inst getMaster] getName]]
    lappend slew_swapped [$inst getName]
    incr changed
  }
  puts "eco: slew round $round, [llength $misses] pins within 2% of a limit, $changed drivers swapped to SLVT"
  if {!$changed} break
}
set_max_transition $slew_limit_ps [current_design]
puts "eco: [llength [lsort -unique $slew_swapped]] drivers swapped to SLVT for slew"
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$misses} {
  report_check_types -max_slew -max_capacitance -violators
  error "eco: $misses slew and capacitance misses on the routed database"
}

# hold by threshold voltage
# An RVT cell has the same footprint and pins as its LVT and SLVT twins, so a
# swap leaves every wire as routed. Each hold miss slows the last LVT or SLVT
# cell of its path, the launching flop included, and the swap is undone if it
# costs setup below zero.
proc rvt_twin {master} {
  if {![regsub {_ASAP7_75t_S?L$} [$master getName] {_ASAP7_75t_R} name]} {
    return NULL
  }
  return [$::db findMaster $name]
}

set hold_margin 2.0
set swapped 0
for {set round 0} {$round < 6 && [worst -min] < $hold_margin} {incr round} {
  # the paths are read out before any swap, which invalidates them
  set candidates {}
  set paths [find_timing_paths -path_delay min -slack_max $hold_margin \
    -group_path_count 1000 -endpoint_path_count 1]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    foreach point [lreverse [get_property $path points]] {
      set pin [get_property $point pin]
      if {[get_full_name $pin] eq $start} break
      if {[get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      # a driver made SLVT for slew keeps its twin
      if {[lsearch -exact $slew_swapped [$inst getName]] >= 0} continue
      if {[rvt_twin [$inst getMaster]] ne "NULL"} {
        lappend candidates $inst
        break
      }
    }
  }
  set changed 0
  foreach inst [lsort -unique $candidates] {
    set original [$inst getMaster]
    set setup_before [worst -max]
    $inst swapMaster [rvt_twin $original]
    if {[worst -max] < min(0.0, $setup_before)} {
      $inst swapMaster $original
      continue
    }
    lappend swaps [list [$inst getName] [[$inst getMaster] getName]]
    incr swapped
    incr changed
  }
  puts "eco: round $round, [llength $paths] hold paths under $hold_margin ps, $changed cells swapped to RVT"
  if {!$changed} break
}
puts "eco: $swapped cells swapped to RVT for hold"

# core inputs against sign-off's references
# Sign-off times each port against the register nearest its clock's mean
# arrival, chosen in a session of one corner, and launches a hold path at that
# register's early arrival. Shift mode has one scan clock on all three trees,
# whose mean the shorter lane trees pull earlier, so its reference register
# differs from this session's, which has both corners and functional clocks:
# in the release run's sign-off, in_desc_word[2] had 9.8 ps of functional hold
# at FF and missed by 6.9 ps in shift mode, with a reference 16.6 ps earlier
# (run release-1.0). The global-route stage holds such inputs back by the
# difference of the clocks' means, an estimate that routing moved. Here the
# references are found as sign-off finds them, on the extracted routes: the
# functional one from the core clock's registers, the shift one from all
# three trees', each at one corner. An input timed against the core clock
# keeps the hold margin plus the amount by which either reference launches
# earlier than this session's, and its path's last LVT or SLVT cell goes to
# RVT until it does. The proc names follow the functions of the SDC helper
# that sign-off and the constraints source.
proc early_arrival {pin clock corner} {
  set early [::clock_arrival::edges [lindex [$pin vertices] 0] rise min]
  return [dict get $early [list $clock $corner rise]]
}

proc single_corner_reference {latencies clocks corner} {
  set sum 0.0
  set count 0
  foreach clock $clocks {
    dict for {pin corners} [dict get $latencies $clock] {
      set sum [expr {$sum + [dict get $corners $corner]}]
      incr count
    }
  }
  set mean [expr {$sum / $count}]
  set ranked {}
  foreach clock $clocks {
    dict for {pin corners} [dict get $latencies $clock] {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $clock $corner]} continue
      lappend ranked [list [expr {abs([dict get $rising $clock $corner] - $mean)}] \
        [sta::get_full_name $pin] $pin $clock]
    }
  }
  if {![llength $ranked]} {
    error "eco: no register of $clocks has a rising arrival at $corner"
  }
  return [lrange [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] 2 3]
}

set session_reference ""
foreach key [array names ::clock_arrival::chosen clk_core,*] {
  set session_reference $::clock_arrival::chosen($key)
}
if {$session_reference eq ""} {
  error "eco: the constraints chose no reference register for clk_core"
}
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set input_lead {}
foreach corner {ss ff} {
  set session_early [early_arrival $session_reference clk_core $corner]
  set lead 0.0
  foreach {mode clocks} {func clk_core shift {clk_core rclk0 rclk1}} {
    lassign [single_corner_reference $latencies $clocks $corner] pin clock
    set early [early_arrival $pin $clock $corner]
    set lead [expr {max($lead, ($session_early - $early) * 1e12)}]
    puts [format "eco: %s %s reference %s, early arrival %.1f ps against this session's %.1f ps" \
      $corner $mode [sta::get_full_name $pin] [expr {$early * 1e12}] [expr {$session_early * 1e12}]]
  }
  dict set input_lead $corner $lead
  puts [format "eco: core inputs keep %.1f ps more hold at %s" $lead $corner]
}

# a path found by one search is freed by the next, so each is read at once
proc short_core_inputs {margin} {
  set found {}
  dict for {corner lead} $::input_lead {
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -scenes $corner \
                    -slack_max [expr {$margin + $lead}] -group_path_count 10000 -endpoint_path_count 1] {
      if {[get_name [get_property $path startpoint_clock]] ne "clk_core"} continue
      set start [get_full_name [get_property $path startpoint]]
      set drivers {}
      foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        if {[get_full_name $pin] eq $start} break
        if {[get_property $pin direction] eq "output"} {
          lappend drivers [get_full_name $pin]
        }
      }
      set endpoint [get_property $path endpoint]
      lappend found [list $start [get_full_name $endpoint] \
                       [expr {[get_property $path slack] - $lead}] $drivers \
                       [get_full_name [get_cells -of_objects $endpoint]]]
    }
  }
  return $found
}

set input_swaps 0
for {set round 0} {$round < 6} {incr round} {
  set candidates {}
  set short [short_core_inputs $hold_margin]
  foreach entry $short {
    set found 0
    foreach name [lindex $entry 3] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
      if {[lsearch -exact $slew_swapped [$inst getName]] >= 0} continue
      if {[rvt_twin [$inst getMaster]] ne "NULL"} {
        lappend candidates $inst
        set found 1
        break
      }
    }
    # With every cell of the path RVT, the capturing flop goes to its RVT
    # twin: in run fanout-laid-out the path
    # in_desc_word[25] to its ingress flop, port buffer and gate both RVT,
    # kept -0.1 ps here and missed by 0.1 ps in shift mode at FF in
    # sign-off; the flop's RVT twin gave the path 1.5 ps more at FF (0.8 ps
    # less at SS, where it had 59 ps).
    if {!$found} {
      set inst [sta::sta_to_db_inst [get_cells [lindex $entry 4]]]
      if {[lsearch -exact $slew_swapped [$inst getName]] < 0 && [rvt_twin [$inst getMaster]] ne "NULL"} {
        lappend candidates $inst
      }
    }
  }
  set changed 0
  foreach inst [lsort -unique $candidates] {
    set original [$inst getMaster]
    set setup_before [worst -max]
    $inst swapMaster [rvt_twin $original]
    if {[worst -max] < min(0.0, $setup_before)} {
      $inst swapMaster $original
      continue
    }
    lappend swaps [list [$inst getName] [[$inst getMaster] getName]]
    incr input_swaps
    incr changed
  }
  puts "eco: input round $round, [llength $short] core input paths under the margin, $changed cells swapped to RVT"
  if {!$changed} break
}
puts "eco: $input_swaps cells swapped to RVT for core inputs"
# A core input left below zero against the earliest reference misses hold in
# sign-off, so the stage stops rather than hand on a known miss.
set input_misses 0
foreach entry [short_core_inputs $hold_margin] {
  lassign $entry start end slack
  puts [format "eco: core input %s to %s keeps %.1f ps of hold against the earliest reference" $start $end $slack]
  if {$slack < 0.0} {
    incr input_misses
  }
}
if {$input_misses} {
  error "eco: $input_misses core input paths miss hold against the earliest reference"
}
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$misses} {
  report_check_types -max_slew -max_capacitance -violators
  error "eco: $misses slew and capacitance misses after the hold swaps"
}
report_slack "mended"
report_checks -path_delay min -group_path_count 20 -format end
report_checks -path_delay min -fields {slew capacitance} -digits 1

# swaps for the finishing stage
# Extraction drops the router's patches, so this session writes no database.
# The swaps it finds go to eco.swaps, which the finishing stage applies to
# the routed database: in run fourth-route a database written here lost
# 246,000 patches, and sign-off's DRC found 38,310 V1.M2.EN.2 markers.
set channel [open $out/eco.swaps w]
foreach swap $swaps {
  puts $channel $swap
}
close $channel
