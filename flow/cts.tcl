source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/stitch.tcl
source $::env(FLOW_DIR)/restitch.tcl
source $::env(FLOW_DIR)/balance.tcl
read_db $out/placed.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_parasitics
read_constraints $::env(SDC)
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFF* */DH* */DLL*}]
hold_back_vt {R SL}

# The platform's clock wire estimate (51 ohm/um) is far above any routing
# layer. M5 stands for the mix of the leaves on the lower layers and the upper
# levels on M6 and M7; M6 alone made the routed tree slower than estimated.
set_wire_rc -clock -layer M5

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# a point is free for a buffer when it lies in the core and clear of every SRAM
proc free_point {x y} {
  set clearance [dbu 3.0]
  if {$x < [$::core xMin] + $clearance || $x > [$::core xMax] - $clearance ||
      $y < [$::core yMin] + $clearance || $y > [$::core yMax] - $clearance} {
    return 0
  }
  foreach inst $::macros {
    set box [$inst getBBox]
    if {$x > [$box xMin] - $clearance && $x < [$box xMax] + $clearance &&
        $y > [$box yMin] - $clearance && $y < [$box yMax] + $clearance} {
      return 0
    }
  }
  return 1
}

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers, so they are hung on the register tree instead.
set sram_clock_pins {}
foreach inst $macros {
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] eq "NULL"} {
    error "cts: [$inst getName] has no clock"
  }
  lappend sram_clock_pins $iterm
  $iterm disconnect
}

# core clock trunk
# The trunk runs from the port at the northeast corner along the north band
# and down to the tap at the centre of the core clock's sinks, with a large
# buffer at the port, at most every 140 um and at the tap itself, on M6 and
# M7 with a wide rule. The tree builder's root buffer then stands
# next to the last trunk buffer instead of a long wire away from it.
set clock_port [$block findBTerm clk_core]
set clock_net [$clock_port getNet]
set sinks [$clock_net getITerms]
set sum_x 0
set sum_y 0
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
  set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
}
set centre_x [expr {round($sum_x / [llength $sinks])}]
set centre_y [expr {round($sum_y / [llength $sinks])}]

# The centre often falls on an SRAM, so the tap goes to the nearest free point.
set tap ""
set step [dbu 1.0]
for {set radius 0} {$radius < [dbu 80.0] && $tap eq ""} {incr radius $step} {
  foreach {dx dy} [list 0 0 $radius 0 -$radius 0 0 $radius 0 -$radius] {
    if {[free_point [expr {$centre_x + $dx}] [expr {$centre_y + $dy}]]} {
      set tap [list [expr {$centre_x + $dx}] [expr {$centre_y + $dy}]]
      break
    }
  }
}
if {$tap eq ""} {
  error "cts: no free point near the sink centre"
}
lassign $tap tap_x tap_y
lassign [$clock_port getFirstPinLocation] found port_x port_y
set trunk_y [expr {[$core yMax] - [dbu 4.0]}]
puts [format "cts: %d core clock sinks, centre %.1f %.1f um, tap %.1f %.1f um" \
  [llength $sinks] [um $centre_x] [um $centre_y] [um $tap_x] [um $tap_y]]

# buffer places along the path, each at the nearest free point
proc path_point {path distance} {
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length} {
      set share [expr {$length ? double($distance) / $length : 0.0}]
      return [list [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]]
    }
    set distance [expr {$distance - $length}]
  }
  return $to
}

# buffers evenly from the port to the tap, the first at the port, the last at the tap
proc trunk_places {tap_x tap_y count} {
  set path [list [list $::port_x $::trunk_y] [list $tap_x $::trunk_y] [list $tap_x $tap_y]]
  set path_length [expr {abs($tap_x - $::port_x) + abs($tap_y - $::trunk_y)}]
  set places {}
  for {set stage 0} {$stage < $count} {incr stage} {
    set at [expr {$stage * $path_length / ($count - 1)}]
    set place ""
    for {set offset 0} {$offset < [dbu 60.0] && $place eq ""} {incr offset $::step} {
      foreach candidate [list [expr {$at - $offset}] [expr {$at + $offset}]] {
        if {$candidate < 0 || $candidate > $path_length} continue
        lassign [path_point $path $candidate] x y
        if {[free_point $x $y]} {
          set place [list $x $y]
          break
        }
      }
    }
    if {$place eq ""} {
      error "cts: no free point for a trunk buffer [um $at] um along the trunk"
    }
    lappend places $place
  }
  return $places
}

set path_length [expr {abs($tap_x - $port_x) + abs($tap_y - $trunk_y)}]
set places [trunk_places $tap_x $tap_y [expr {int(ceil($path_length / double([dbu 140.0]))) + 1}]]

# The rule is three times the minimum width and twice the spacing: the deck
# forbids M6 and M7 wires of an even multiple of their minimum width (M6.W.3,
# M7.W.3), which the double width broke in run second-route.
create_ndr -name clock_trunk -width {M6 *3 M7 *3} -spacing {M6 *2 M7 *2}
# Each trunk stage was tried at BUFx12f, BUFx16f and BUFx24 with the tree in
# place, and BUFx12f gave the least insertion at every stage: the larger
# input pins load the long trunk wires more than the drive gains.
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set driven $clock_net
set index 0
foreach place $places {
  lassign $place x y
  set inst [odb::dbInst_create $block $trunk_master clock_trunk_$index]
  $inst setLocation [expr {$x - [$trunk_master getWidth] / 2}] [expr {$y - [$trunk_master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $driven
  set driven [odb::dbNet_create $block clock_trunk_net_$index]
  [$inst findITerm Y] connect $driven
  incr index
}
set tap_net $driven
$tap_net rename clock_tap
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $tap_net
}

# The trunk is legalised and then held, so that the tree builder keeps its
# last buffer where the trunk ends.
detailed_placement
for {set index 0} {$index < [llength $places]} {incr index} {
  [$block findInst clock_trunk_$index] setPlacementStatus FIRM
}
for {set index 0} {$index < [llength $places] - 1} {incr index} {
  assign_ndr -ndr clock_trunk -net clock_trunk_net_$index
}
global_connect
puts [format "cts: trunk of %d buffers" [llength $places]]

# tree below the tap and the lanes' local trees
# A net behind a clock gate gets a tree only when it is listed. The tree
# builder delays each lane's capture flops to the elastic-buffer flops behind
# the clock gates, which keeps hold on the capture-to-buffer paths and leaves
# the delay to the lane inputs' own cells.
set tree_nets [list clock_tap]
foreach port {rclk0 rclk1} {
  lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
# The tree builder's own SRAM avoidance moves a branch point that falls on an
# SRAM to an edge, often the far one, so the tree is built without it and the
# detailed placer takes those buffers off the SRAMs. With it, two branches in
# the west were pushed to one SRAM edge, 32 and 45 um east of their leaves,
# and crossed, so the leaf buffers of the latest registers hung on a 110 um
# net, and those registers were clocked 43 ps after the median.
clock_tree_synthesis -clk_nets [join $tree_nets " "] \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_enable -apply_ndr none -no_obstruction_aware

# one root buffer for the register tree
# The tree builder splits the registers off the tap with a buffer of its own,
# the driver of clock_tap_regs, and starts the register tree with a second
# root buffer beside it, which only adds a stage. The second is removed, and
# the first drives the top net of the tree.
set register_net [$block findNet clock_tap_regs]
set loads [lmap iterm [$register_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set iterm
}]
set tree_root [[lindex $loads 0] getInst]
if {[llength $loads] != 1 || ![string match BUF* [[$tree_root getMaster] getName]]} {
  error "cts: clock_tap_regs does not drive a single root buffer"
}
set top_net [[$tree_root findITerm Y] getNet]
foreach iterm [$top_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  $iterm disconnect
  $iterm connect $register_net
}
odb::dbInst_destroy $tree_root
odb::dbNet_destroy $top_net

# trunk moved to the register tree
# The tree builder puts the first buffer of the register tree (the driver of
# clock_tap_regs) at a point of its own, tens of microns from the tap. The
# trunk buffers are spread again so that the last one stands next to it.
set register_root ""
foreach iterm [[$block findNet clock_tap] getITerms] {
  if {[$iterm isOutputSignal]} continue
  foreach other [[$iterm getInst] getITerms] {
    if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getName] eq "clock_tap_regs"} {
      set register_root [$iterm getInst]
    }
  }
}
if {$register_root eq ""} {
  error "cts: no driver of clock_tap_regs on the tap net"
}
set box [$register_root getBBox]
set root_x [expr {([$box xMin] + [$box xMax]) / 2}]
set root_y [expr {([$box yMin] + [$box yMax]) / 2}]
set tap ""
for {set radius 0} {$radius < [dbu 80.0] && $tap eq ""} {incr radius $step} {
  foreach {dx dy} [list 0 0 $radius 0 -$radius 0 0 $radius 0 -$radius] {
    if {[free_point [expr {$root_x + $dx}] [expr {$root_y + $dy}]]} {
      set tap [list [expr {$root_x + $dx}] [expr {$root_y + $dy}]]
      break
    }
  }
}
if {$tap eq ""} {
  error "cts: no free point near the register tree's root"
}
set places [trunk_places {*}$tap [llength $places]]
set index 0
foreach place $places {
  lassign $place x y
  set inst [$block findInst clock_trunk_$index]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x - [$trunk_master getWidth] / 2}] [expr {$y - [$trunk_master getHeight] / 2}]
  incr index
}
puts [format "cts: register tree root at %.1f %.1f um, trunk ends at %.1f %.1f um" \
  [um $root_x] [um $root_y] {*}[lmap value $tap {um $value}]]

# The wide rule also covers the tap net and the upper four levels of
# the trees below it, whose long wires carry the core clock across the SRAM row.
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set name [[$driver getInst] getName]
  if {[$net getName] in {clock_tap clock_tap_regs} || [regexp {^clkbuf_[0-3]_.*clock_tap(_regs)?$} $name]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# long leaves split
# The tree builder clusters the registers behind a window entry's clock gate
# over up to 80 um. Routed on M3 and M4, such leaves gave their far registers
# up to 71 ps of clock slew at TT in run fifth-route, against the 60 ps that
# sign-off allows. A core-clock leaf whose farthest load lies more than 20 um
# from its buffer is split in two across its longer side, and a copy of the
# buffer on the same input net drives the second half, until every leaf is
# within reach.
set leaf_reach [dbu 20.0]

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

proc net_loads {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }
}

proc leaf_driver {net} {
  return [[$net getFirstOutput] getInst]
}

proc leaf_span {net} {
  set driver [leaf_driver $net]
  lassign [iterm_xy [$driver findITerm Y]] driver_x driver_y
  set span 0
  foreach iterm [net_loads $net] {
    lassign [iterm_xy $iterm] x y
    set span [expr {max($span, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  return $span
}

proc centre_of {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / double([llength $iterms])}] [expr {$sum_y / double([llength $iterms])}]]
}

# core-clock leaves: nets from a clock buffer to registers
proc core_leaves {} {
  set leaves {}
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    if {[clock_source $clock] ne "clk_core"} continue
    set net [$clock getNet]
    if {![string match BUF* [[[leaf_driver $net] getMaster] getName]]} continue
    dict set leaves [$net getName] $net
  }
  return [dict values $leaves]
}

set split_count 0
set queue [core_leaves]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set loads [net_loads $net]
  if {[llength $loads] < 2 || [leaf_span $net] <= $leaf_reach} continue
  set xs [lmap iterm $loads {lindex [iterm_xy $iterm] 0}]
  set ys [lmap iterm $loads {lindex [iterm_xy $iterm] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set order [lsort -integer -indices [lmap iterm $loads {lindex [iterm_xy $iterm] $axis}]]
  set half [expr {[llength $loads] / 2}]
  set first [lmap index [lrange $order 0 [expr {$half - 1}]] {lindex $loads $index}]
  set second [lmap index [lrange $order $half end] {lindex $loads $index}]

  set driver [leaf_driver $net]
  set copy [odb::dbInst_create $block [$driver getMaster] clock_split_$split_count]
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  set copy_net [odb::dbNet_create $block clock_split_net_$split_count]
  $copy_net setSigType CLOCK
  [$copy findITerm Y] connect $copy_net
  foreach iterm $second {
    $iterm disconnect
    $iterm connect $copy_net
  }
  place_at $driver {*}[centre_of $first]
  place_at $copy {*}[centre_of $second]
  incr split_count
  lappend queue $net $copy_net
}
puts "cts: $split_count leaf splits for a reach of [um $leaf_reach] um"

# SRAM clock pins on the register tree
# Each SRAM gets a buffer of its own beside its clock pin, driven from the
# net above the nearest leaf, so that it is clocked with the registers around
# it. On a leaf itself, the 25 fF pin slowed that leaf's edges: two SRAMs on
# one leaf gave its registers up to 100 ps of clock slew at TT in run
# fifth-route.
set leaf_places {}
foreach net [core_leaves] {
  dict set leaf_places [$net getName] [iterm_xy [[leaf_driver $net] findITerm Y]]
}
set sram_index 0
foreach iterm $sram_clock_pins {
  lassign [iterm_xy $iterm] pin_x pin_y
  set best ""
  set best_distance 0
  dict for {name place} $leaf_places {
    lassign $place x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  set leaf_buffer [leaf_driver [$block findNet $best]]

  set spot ""
  for {set radius [dbu 3.5]} {$radius < [dbu 60.0] && $spot eq ""} {incr radius [dbu 0.5]} {
    foreach {dx dy} [list -$radius 0 0 $radius 0 -$radius $radius 0 -$radius $radius -$radius -$radius] {
      if {[free_point [expr {$pin_x + $dx}] [expr {$pin_y + $dy}]]} {
        set spot [list [expr {$pin_x + $dx}] [expr {$pin_y + $dy}]]
        break
      }
    }
  }
  if {$spot eq ""} {
    error "cts: no room for a clock buffer near [[$iterm getInst] getName]"
  }
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clock_$sram_index]
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  set sram_net [odb::dbNet_create $block sram_clock_net_$sram_index]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  place_at $buffer {*}$spot
  incr sram_index
  puts [format "cts: %s clock buffer at %.1f %.1f um, fed like %s" [[$iterm getInst] getName] \
    [um [lindex $spot 0]] [um [lindex $spot 1]] $best]
}

# the clock gates' tree flattened
# The tree builder gives the 32 window entry gates, which stand within about
# 20 um of each other, a tree of three levels below its own root (about 75 ps
# at SS in run ninth-route). Their clock pins are put straight on the root's
# net, which is placed at their centre, and the levels between are removed;
# the time saved goes to the level below each gate (wide branch nets split)
# and to the delay before the gates' tree (flow/balance.tcl).
set gate_root ""
foreach iterm [net_loads [$block findNet clock_tap]] {
  set output [[$iterm getInst] findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  if {[[$output getNet] getName] eq "clock_tap_regs"} continue
  if {$gate_root ne ""} {
    error "cts: more than one root beside the register tree on the tap"
  }
  set gate_root [$iterm getInst]
}
if {$gate_root eq "" || ![string match BUF* [[$gate_root getMaster] getName]]} {
  error "cts: no buffer at the root of the clock gates' tree"
}
set gate_net [[$gate_root findITerm Y] getNet]
set gate_pins {}
set between {}
set queue [list $gate_net]
while {[llength $queue]} {
  set queue [lassign $queue current]
  foreach iterm [net_loads $current] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gate_pins $iterm
    } elseif {[string match BUF* $master]} {
      lappend between $inst
      lappend queue [[$inst findITerm Y] getNet]
    } else {
      error "cts: [$inst getName] ($master) in the clock gates' tree"
    }
  }
}
foreach iterm $gate_pins {
  $iterm disconnect
  $iterm connect $gate_net
}
foreach inst $between {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
place_at $gate_root {*}[centre_of $gate_pins]
puts [format "cts: %d clock gates on the root of their tree, %d buffers between removed" \
  [llength $gate_pins] [llength $between]]

# wide branch nets split
# One level above the leaves, the tree builder leaves nets that span far:
# in run ninth-route each window entry gate's first buffer drove 9 to 15
# leaf buffers over 52 to 80 um, a stage of 46 to 81 ps at SS against about
# 25 ps for a branch of the register tree, and the latest 40 registers of the
# core clock (up to 352.5 ps) sat below the four widest of them; the register
# tree's latest registers (332.3 ps) sat below a level-6 net of 18 leaves
# over 59 um (53 ps). At the global-route estimate, the latest registers
# sat below level-6 nets of 20 to 23 leaves (48 ps). A core-clock net that
# drives leaf buffers and whose farthest load lies more than 40 um from its
# driver, or that drives more than 12 loads, is split in two across its
# longer side. In the register tree the driver is copied on the same input
# net and each is placed at the centre of its half, as for a leaf. Below a
# window entry gate the gate's own buffer stays beside it and drives a new
# buffer at the centre of each half: a copy there would leave the gate itself
# driving the long wires (72 ps from an ICGx3 to three such buffers, at the
# placement estimate). Splits repeat until every such net is within reach.
set branch_reach [dbu 40.0]
set branch_fanout 12

proc core_branches {} {
  set branches {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} continue
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL"} continue
    if {[$input getNet] eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[$net getSigType] ne "CLOCK"} continue
    # only the level above the leaves: most buffer loads clock registers or an
    # SRAM (a leaf may also drive a lockup latch's inverter or a repeater),
    # and the net itself drives more buffers than registers
    set buffer_loads 0
    set leaf_loads 0
    set register_loads 0
    foreach iterm [net_loads $net] {
      set load [$iterm getInst]
      if {[string match SDFH* [[$load getMaster] getName]]} {
        incr register_loads
      }
      if {![string match BUF* [[$load getMaster] getName]]} continue
      incr buffer_loads
      set load_output [$load findITerm Y]
      if {$load_output eq "NULL" || [$load_output getNet] eq "NULL"} continue
      foreach below [net_loads [$load_output getNet]] {
        set below_master [[$below getInst] getMaster]
        if {[string match SDFH* [$below_master getName]] || [$below_master isBlock]} {
          incr leaf_loads
          break
        }
      }
    }
    set drives_buffer [expr {$buffer_loads > 0}]
    set above_leaves [expr {2 * $leaf_loads > $buffer_loads && $register_loads < $buffer_loads}]
    if {!$drives_buffer || !$above_leaves} continue
    if {[clock_source $input] ne "clk_core"} continue
    dict set branches [$net getName] $net
  }
  return [dict values $branches]
}

set branch_split_count 0
set gate_level_count 0
set queue [core_branches]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set loads [net_loads $net]
  if {[llength $loads] < 2 || ([leaf_span $net] <= $branch_reach && [llength $loads] <= $branch_fanout)} continue
  set xs [lmap iterm $loads {lindex [iterm_xy $iterm] 0}]
  set ys [lmap iterm $loads {lindex [iterm_xy $iterm] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set order [lsort -integer -indices [lmap iterm $loads {lindex [iterm_xy $iterm] $axis}]]
  set half [expr {[llength $loads] / 2}]
  set first [lmap index [lrange $order 0 [expr {$half - 1}]] {lindex $loads $index}]
  set second [lmap index [lrange $order $half end] {lindex $loads $index}]

  set driver [leaf_driver $net]
  set input_net [[$driver findITerm A] getNet]
  if {[string match ICG* [[[[$input_net getFirstOutput] getInst] getMaster] getName]]} {
    # below a clock gate: the gate keeps its one buffer beside it, which now
    # drives a buffer at the centre of each half
    set index 0
    foreach part [list $first $second] {
      set branch [odb::dbInst_create $block [$driver getMaster] clock_branch_${branch_split_count}_$index]
      [$branch findITerm A] connect $net
      set branch_net [odb::dbNet_create $block clock_branch_net_${branch_split_count}_$index]
      $branch_net setSigType CLOCK
      [$branch findITerm Y] connect $branch_net
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $branch_net
      }
      place_at $branch {*}[centre_of $part]
      lappend queue $branch_net
      incr index
    }
    incr gate_level_count
  } else {
    # in the register tree: a copy of the driver on the same input net
    set copy [odb::dbInst_create $block [$driver getMaster] clock_branch_$branch_split_count]
    [$copy findITerm A] connect $input_net
    set copy_net [odb::dbNet_create $block clock_branch_net_$branch_split_count]
    $copy_net setSigType CLOCK
    [$copy findITerm Y] connect $copy_net
    foreach iterm $second {
      $iterm disconnect
      $iterm connect $copy_net
    }
    place_at $driver {*}[centre_of $first]
    place_at $copy {*}[centre_of $second]
    lappend queue $net $copy_net
  }
  incr branch_split_count
}
puts "cts: $branch_split_count branch splits for a reach of [um $branch_reach] um and $branch_fanout loads, $gate_level_count of them a level below a clock gate"

estimate_parasitics -placement
detailed_placement
check_placement -verbose
for {set index 0} {$index < [llength $places]} {incr index} {
  [$block findInst clock_trunk_$index] setPlacementStatus FIRM
}

write_db $out/cts_tree.odb

# constraints again, now against the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement

foreach clock {clk_core rclk0 rclk1} {
  report_clock_latency -clocks $clock
}

# the clock gates' tree delayed to the register tree (flow/balance.tcl)
balance_gated_branches $block [$block findNet clock_tap] [$block findNet clock_tap_regs] BUFx8_ASAP7_75t_SL
detailed_placement
estimate_parasitics -placement
report_clock_latency -clocks clk_core

# scan chains along the clock leaves (flow/restitch.tcl), before hold repair
restitch_by_leaf
estimate_parasitics -placement

# lane input delay cells
# Read data is valid only 100 ps after the lane clock at the pin, while the
# capture flops see that edge a tree later. Each lane input gets a delay cell
# just north of the fence, sized up until hold is met at both corners.
proc hold_slack {pin} {
  set worst 1e9
  foreach corner {ss ff} {
    set path [find_timing_paths -through $pin -path_delay min -scenes $corner]
    if {[llength $path]} {
      set worst [expr {min($worst, [get_property [lindex $path 0] slack])}]
    }
  }
  return $worst
}

unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L}]
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_margin 15
set lane_cells {}
foreach lane {0 1} {
  set region [$block findRegion capture_lane$lane]
  set fence [lindex [$region getBoundaries] 0]
  set row_above [um [expr {[$fence yMax] + [dbu 0.27]}]]
  foreach port [get_ports "phy_rd${lane}_valid phy_rd${lane}_data*"] {
    set bterm [$block findBTerm [get_full_name $port]]
    lassign [$bterm getFirstPinLocation] found x y
    set inst [insert_buffer -buffer_cell [lindex $delay_cells 0] -net [[$bterm getNet] getName] \
      -location [list [um $x] $row_above] -buffer_name lane${lane}_delay]
    lappend lane_cells [get_full_name $inst]
  }
}
estimate_parasitics -placement
for {set size 1} {$size < [llength $delay_cells]} {incr size} {
  set short [lmap name $lane_cells {
    if {[hold_slack [get_pins $name/Y]] >= $hold_margin} continue
    set name
  }]
  foreach name $short {
    replace_cell [get_cells $name] [lindex $delay_cells $size]
  }
  puts "cts: [llength $short] lane delay cells sized up to [lindex $delay_cells $size]"
  if {![llength $short]} break
  estimate_parasitics -placement
}
detailed_placement

# setup and hold repair at both corners
# Timing repair may use SLVT, which the project holds to its share of cells.
unset_dont_use [get_lib_cells {*/*_ASAP7_75t_SL}]
set_dont_use [get_lib_cells {*/*x1p*_ASAP7_75t_SL */*xp*_ASAP7_75t_SL */SDF* */ICG* */DFF* */DH* */DLL*}]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin 10 -repair_tns 100
# Hold is repaired to 15 ps on the placement estimate, which covers its error
# against the extracted routes on 99.9% of the endpoints that hold cells
# served in release 1.0 (11.7 ps; runs/hold-buffers.rst). A scan-in pin that
# shifts from a flop on its own clock leaf net sees the skew between two pins
# of one net, and there the error was 0.9 ps at the 90th percentile, 7.9 at
# the 99.9th and 12.9 at most over 9,012 such pins (scripts/hold_error.tcl on
# the release 1.0 database, runs/hold-buffers.rst). Those pins are repaired
# to 9 ps: they are cut from the first repair and repaired on their own.
set same_leaf_margin 9
set same_leaf [same_leaf_scan_pins]
puts "cts: [llength $same_leaf] scan-in pins shift from a flop on their own clock leaf"
set_false_path -hold -to $same_leaf
repair_timing -hold -hold_margin $hold_margin
unset_path_exceptions -hold -to $same_leaf
repair_timing -hold -hold_margin $same_leaf_margin
detailed_placement
check_placement -verbose

global_connect
check_supplies
write_db $out/cts.odb

estimate_parasitics -placement
foreach corner {ss ff} {
  puts [format "cts: %s setup %.1f ps (tns %.0f), hold %.1f ps (tns %.0f)" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
foreach clock {clk_core rclk0 rclk1} {
  report_clock_latency -clocks $clock
}
report_checks -path_delay max -group_path_count 5 -format end > $out/cts.timing.txt
report_checks -path_delay min -group_path_count 5 -format end >> $out/cts.timing.txt
