source $::env(FLOW_DIR)/setup.tcl
read_physical
read_verilog $out/synth.v
link_design $::env(TOP)

# outline: core on the row and site grid, one band of four rows around it
set row 0.27
set site 0.054
set margin 1.08
set core_width [expr {round($::env(CORE_WIDTH) / $site) * $site}]
set core_height [expr {round($::env(CORE_HEIGHT) / $row) * $row}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

suppress_message PPL 70
source $::env(FLOW_DIR)/pins.tcl

# SRAM row
# Macros are found by master and hierarchy. The SRAMs of a pair are mirrored
# so that their pin edges (the left edge in R0) face one channel, and
# neighbouring pairs stand back to back. The row is flush with the west and
# east core edges, and its bottom sits on a multiple of 2.16 um, where rows and
# M4 tracks coincide.
proc macros_of {master pattern} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {$::block findInst $name}]
}

set write_buffer [macros_of fakeram_256x128 u_write_buffer.*]
set reorder [macros_of fakeram_256x128 u_reorder.*]
set calendar [macros_of fakeram_256x64 u_calendar.*]
foreach {name list count} [list write_buffer $write_buffer 4 reorder $reorder 4 calendar $calendar 8] {
  if {[llength $list] != $count} {
    error "floorplan: found [llength $list] $name SRAMs, expected $count"
  }
}

# columns west to east: write buffer, reorder buffer, calendar stacks of two
set columns {}
foreach inst $write_buffer { lappend columns [list $inst] }
foreach inst $reorder { lappend columns [list $inst] }
foreach {lower upper} $calendar { lappend columns [list $lower $upper] }

set macro_width 16.72
set pairs 6
set channel [expr {floor(($core_width - $pairs * 2 * ($macro_width + $site)) / $pairs / $site) * $site}]
if {$channel < 10.0} {
  error "floorplan: SRAM channels of [format %.2f $channel] um, below 10 um"
}
set row_bottom [expr {floor(($core_bottom + $::env(SRAM_ROW_FROM_BOTTOM)) / 2.16) * 2.16}]

# The upper SRAM of a calendar stack has rd_out[0] one track above its
# bottom edge, where the router cannot leave the pin on M4 against the
# obstruction of an abutting lower SRAM. The upper SRAM therefore stands on
# the next multiple of 2.16 um at least 0.5 um above the lower one, a gap of
# 1.2 um in which the halos leave no row.
set stack_gap 0.5

# place_macro puts each SRAM on the site grid, so every left edge is rounded up
set x $core_left
set index 0
foreach column $columns {
  set left [expr {ceil(($x - $core_left) / $site - 1e-6) * $site + $core_left}]
  set orientation [expr {$index % 2 == 0 ? "MY" : "R0"}]
  set y $row_bottom
  foreach inst $column {
    place_macro -macro_name [$inst getName] -location [list $left $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set y [expr {ceil(($y + [[$inst getMaster] getHeight] / double($dbu) + $stack_gap) / 2.16) * 2.16}]
  }
  set x [expr {$left + $macro_width + ($index % 2 == 0 ? $channel : 0)}]
  incr index
}
puts [format "floorplan: SRAM row at %.2f um, channels %.2f um" $row_bottom $channel]

# capture strips
# Each lane's capture flops sit in an exclusive fence of seven rows directly
# above the lane's pins, so that each is within a few microns of its pin.
foreach lane {0 1} {
  set rclk [$block findBTerm rclk$lane]
  set centre [expr {[lindex [$rclk getFirstPinLocation] 1] / double($dbu)}]
  set half [expr {$::env(CAPTURE_STRIP_LENGTH) / 2.0}]
  set left [expr {round(($centre - $half - $core_left) / $site) * $site + $core_left}]
  set right [expr {round(($centre + $half - $core_left) / $site) * $site + $core_left}]
  set top [expr {$core_bottom + 7 * $row}]

  set region [odb::dbRegion_create $block capture_lane$lane]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region capture_lane$lane]

  set members 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match DFF* [[$inst getMaster] getName]]} continue
    if {[string match u_capture$lane.capture_data* $name] || [string match u_capture$lane.capture_valid* $name]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members != 257} {
    error "floorplan: lane $lane has $members capture flops, expected 257"
  }
  puts [format "floorplan: lane %d fence %.2f to %.2f um, %d flops" $lane $left $right $members]
}

# taps, with the rows cut around each SRAM
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 0.54

source $::env(FLOW_DIR)/pdn.tcl

# macros legal
foreach inst [concat $write_buffer $reorder $calendar] {
  set box [$inst getBBox]
  if {[$box xMin] < round($core_left * $dbu) || [$box xMax] > round($core_right * $dbu) ||
      [$box yMin] < round($core_bottom * $dbu) || [$box yMax] > round($core_top * $dbu)} {
    error "floorplan: [$inst getName] lies outside the core"
  }
}
foreach a [concat $write_buffer $reorder $calendar] {
  foreach b [concat $write_buffer $reorder $calendar] {
    if {$a eq $b} continue
    set p [$a getBBox]
    set q [$b getBBox]
    if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
      error "floorplan: [$a getName] overlaps [$b getName]"
    }
  }
}

write_db $out/floorplan.odb
