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
# These need new wires, which this stage does not route: an incremental
# detailed route of 18 hold buffers in run fourth-route left 1.8 million
# markers after a fifth of its first pass and was stopped. Global route
# repairs slews with a margin so that none is left here.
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
set swaps {}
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
