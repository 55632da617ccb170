source $::env(FLOW_DIR)/setup.tcl
read_db $out/route.odb
set block [ord::get_db_block]
set_parasitics
set platform $::env(PLATFORM_DIR)
define_process_corner -ext_model_index 0 X

# extracted parasitics at both corners
proc extract {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::out/$name.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $::out/$name.spef
  }
}

proc report_misses {stage} {
  foreach corner {ss ff} {
    puts [format "eco: %s, %s setup %.1f ps, hold %.1f ps" $stage $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set hold [expr {min([sta::worst_slack -min -corner ss], [sta::worst_slack -min -corner ff])}]
  set setup [expr {min([sta::worst_slack -max -corner ss], [sta::worst_slack -max -corner ff])}]
  puts "eco: $stage, $misses slew and capacitance misses"
  report_check_types -max_slew -max_capacitance -violators
  return [list $misses $setup $hold]
}

set ::clock_tree_built 1
read_constraints $::env(SDC)
extract routed
lassign [report_misses "routed"] misses setup hold
if {!$misses && $hold >= 0 && $setup >= 0} {
  puts "eco: nothing to mend"
  write_db $out/eco.odb
  exit
}

# placement and connections before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set connections [dict create]
foreach net [$block getNets] {
  dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

# repair against the extracted routes
# New and resized cells are the only ones the legaliser may move, so the
# routed neighbourhood stays as it is.
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFF* */DH* */DLL*}]
hold_back_vt R
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L}]
global_route -start_incremental
repair_design
if {$hold < 0} {
  repair_timing -hold -hold_margin 2
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# wires of every net whose cells changed, moved or joined
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set dirty [[$iterm getNet] getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set now [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
  if {![dict exists $connections $name] || [dict get $connections $name] ne $now} {
    dict set dirty $name 1
  }
}
foreach name [dict keys $dirty] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $dirty] nets to route again"
global_route -end_incremental -congestion_report_file $out/eco.congestion.rpt

# detailed route of the nets without wires
set_routing_layers -signal M2-M7 -clock M6-M7
detailed_route -output_drc $out/eco.drc.rpt -droute_end_iter 64 -verbose 1
set markers 0
if {[file exists $out/eco.drc.rpt]} {
  set channel [open $out/eco.drc.rpt]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $channel
}
puts "eco: $markers routing violations left"
set antenna_nets [check_antennas -report_file $out/eco.antenna.txt]
if {$antenna_nets} {
  error "eco: $antenna_nets nets break the antenna rules"
}

global_connect
check_supplies
write_db $out/eco.odb

extract mended
report_misses "mended"
