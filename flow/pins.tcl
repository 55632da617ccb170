# pins by interface and edge: M5 on the north and south edges, M4 on the west
set track 0.048
set track_offset 0.012

proc ports {args} {
  set found {}
  foreach pattern $args {
    set matched {}
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      error "pins: no port matches $pattern"
    }
    lappend found {*}[lsort -dictionary $matched]
  }
  return $found
}

# Place names from position start onwards, one every pitch um along the edge,
# each on a routing track.
proc place_run {names edge start pitch} {
  set position $start
  foreach name $names {
    set snapped [expr {round(($position - $::track_offset) / $::track) * $::track + $::track_offset}]
    switch $edge {
      north { place_pin -pin_name $name -layer M5 -location [list $snapped $::die_height] -pin_size {0.024 0.24} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $snapped 0] -pin_size {0.024 0.24} -force_to_die_boundary }
      west { place_pin -pin_name $name -layer M4 -location [list 0 $snapped] -pin_size {0.24 0.024} -force_to_die_boundary }
    }
    set position [expr {$position + $pitch}]
  }
}

# spread names evenly between two positions, at a whole number of tracks apart
proc place_spread {names edge from to} {
  set count [llength $names]
  set pitch [expr {floor(($to - $from) / $count / $::track) * $::track}]
  if {$pitch < 2 * $::track} {
    error "pins: [llength $names] pins do not fit between $from and $to on the $edge edge"
  }
  set start [expr {($from + $to - ($count - 1) * $pitch) / 2.0}]
  place_run $names $edge $start $pitch
  return [list [expr {$start - $pitch / 2}] [expr {$start + ($count - 0.5) * $pitch}]]
}

# south: lane 0, commands 0, write data, commands 1, lane 1
# Each lane is centred on its read clock, with its reset beside it and the
# data at six tracks apart, so that the lane spans the capture strip above it.
set lane_pitch [expr {6 * $track}]
set lane_ends {}
foreach lane {0 1} {
  set centre [expr {$core_left + $core_width * ($lane == 0 ? $::env(LANE_CENTRE) : 1.0 - $::env(LANE_CENTRE))}]
  set data [ports phy_rd${lane}_data*]
  set half [expr {[llength $data] / 2}]
  set west [lrange $data 0 [expr {$half - 1}]]
  set east [concat [list phy_rd${lane}_valid] [lrange $data $half end]]
  set middle [list rclk$lane rst_rd${lane}_n]
  set start [expr {$centre - ([llength $west] + 0.0) * $lane_pitch}]
  place_run [concat $west $middle $east] south $start $lane_pitch
  lappend lane_ends [expr {$start - $lane_pitch}] [expr {$start + ([llength $west] + 2 + [llength $east]) * $lane_pitch}]
}
lassign $lane_ends lane0_west lane0_east lane1_west lane1_east
set command_span [expr {($lane1_west - $lane0_east) * 0.12}]
place_spread [ports phy_cmd0_*] south $lane0_east [expr {$lane0_east + $command_span}]
place_spread [ports phy_wr_*] south [expr {$lane0_east + $command_span}] [expr {$lane1_west - $command_span}]
place_spread [ports phy_cmd1_*] south [expr {$lane1_west - $command_span}] $lane1_west

# north: ingress in the west half, egress in the east half, core clock and reset at the corner
set north_middle [expr {$core_left + $core_width / 2.0}]
place_spread [ports in_desc_* in_data_*] north [expr {$core_left + 2.0}] [expr {$north_middle - 2.0}]
place_spread [ports eg_*] north [expr {$north_middle + 2.0}] [expr {$core_right - 6.0}]
place_spread [ports rst_core_n clk_core] north [expr {$core_right - 4.0}] [expr {$core_right - 1.0}]

# west: scan
place_spread [ports scan_en scan_in* scan_out*] west [expr {$core_bottom + 10.0}] [expr {$core_top - 10.0}]

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [$bterm getName] has no place"
  }
}
