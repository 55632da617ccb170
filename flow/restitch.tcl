# scan chains again, along the clock leaves (after the clock tree, flow/cts.tcl)
# clock_source comes from flow/stitch.tcl.
# A scan path is a wire from one flop's QN to the next flop's SI, so its hold
# slack is the clock-to-output delay less the skew between the two flops and
# the hold uncertainty. Chains stitched by location before the clock tree
# exists cross from one leaf net to another at about every second flop, and
# such a crossing carries the skew between two branches of the tree; in the
# release 1.0 database 11,696 of 13,368 hold cells served scan-in pins. Once
# the tree is built, each clock's flops are put in a new order in which a
# chain visits the leaves one after another and shifts through all flops of a
# leaf before it leaves it: the leaves are taken in vertical slabs 40 um wide,
# bottom to top and top to bottom in turn, by the centre of their flops, and a
# leaf's flops nearest first from where the previous one ended. The order is
# then cut into the chains in the order and at the lengths they had, so every
# chain keeps its ports and its length.
proc scan_successor {net} {
  # the one SI pin or scan_out port that a net reaches through buffers and
  # delay cells
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

proc scan_chains {} {
  # every chain from its scan_in port: {clock head_net flops tail_load}
  set block $::block
  set chains {}
  for {set chain 0} {[$block findBTerm scan_in\[$chain\]] ne "NULL"} {incr chain} {
    set found [scan_successor [[$block findBTerm scan_in\[$chain\]] getNet]]
    if {[llength $found] != 1 || ![string match *dbITerm $found]} {
      error "stitch: scan_in\[$chain\] does not reach one scan flop"
    }
    set head_net [$found getNet]
    set flops {}
    while 1 {
      set inst [$found getInst]
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        error "stitch: [$inst getName] in chain $chain drives nothing"
      }
      set found [scan_successor $net]
      if {[llength $found] != 1} {
        error "stitch: [$inst getName] in chain $chain reaches [llength $found] scan inputs"
      }
      if {[string match *dbBTerm $found]} break
      if {[llength $flops] > 100000} {
        error "stitch: chain $chain does not end"
      }
    }
    if {[$found getName] ne "scan_out\[$chain\]"} {
      error "stitch: chain $chain ends on [$found getName]"
    }
    # The tail's load is the first pin of the path to the output port that
    # serves that port alone: a buffer that also drives functional loads
    # stays where it is.
    set tail_load $found
    while 1 {
      set net [$tail_load getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "stitch: nothing drives scan_out\[$chain\]"
      }
      set inst [$driver getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} break
      set loads [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 1} break
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        error "stitch: scan_out\[$chain\] is driven through [$inst getName]"
      }
      set tail_load [$inst findITerm A]
    }
    set clock [clock_source [[lindex $flops 0] findITerm CLK]]
    foreach inst $flops {
      if {[clock_source [$inst findITerm CLK]] ne $clock} {
        error "stitch: chain $chain mixes $clock with another clock at [$inst getName]"
      }
    }
    lappend chains [list $clock $head_net $flops $tail_load]
  }
  return $chains
}

proc scan_hops_off_leaf {chains} {
  set off 0
  set hops 0
  foreach chain $chains {
    set flops [lindex $chain 2]
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
      incr hops
      if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} {
        incr off
      }
    }
  }
  return [list $off $hops]
}

proc restitch_by_leaf {} {
  set block $::block
  set chains [scan_chains]
  lassign [scan_hops_off_leaf $chains] off hops
  puts "stitch: before reordering, $off of $hops scan hops cross between clock leaves"

  # leaves of each clock, with their flops and centres
  set slab_width [expr {round(40.0 * [$block getDbUnitsPerMicron])}]
  set orders {}
  foreach clock {clk_core rclk0 rclk1} {
    set leaves {}
    foreach chain $chains {
      if {[lindex $chain 0] ne $clock} continue
      foreach inst [lindex $chain 2] {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
      }
    }
    set placed {}
    dict for {leaf flops} $leaves {
      set sum_x 0
      set sum_y 0
      foreach inst $flops {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $flops]}]
      set y [expr {$sum_y / [llength $flops]}]
      set slab [expr {$x / $slab_width}]
      lappend placed [list $slab [expr {$slab % 2 ? -$y : $y}] $leaf]
    }
    set order {}
    set last_x 0
    set last_y 0
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $placed]] {
      set left [dict get $leaves [lindex $entry 2]]
      while {[llength $left]} {
        set best 0
        set best_distance -1
        set index 0
        foreach inst $left {
          lassign [$inst getLocation] x y
          set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
          incr index
        }
        set inst [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order $inst
        lassign [$inst getLocation] last_x last_y
      }
    }
    dict set orders $clock $order
    puts "stitch: $clock, [llength $order] flops on [dict size $leaves] clock leaves"
  }

  # Every input pin other than the scan inputs and the tails' loads is
  # noted with its net, and must be on the same net afterwards: only scan
  # wiring moves, and no driver changes.
  # A tail's load must lead to its output port alone.
  foreach chain $chains {
    set tail_load [lindex $chain 3]
    if {![string match *dbITerm $tail_load]} continue
    set queue [list [[$tail_load getInst] findITerm Y]]
    while {[llength $queue]} {
      set queue [lassign $queue output]
      set net [$output getNet]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {![regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
          error "stitch: the tail of a chain at [[$tail_load getInst] getName] also drives [$load getName]"
        }
        lappend queue [$load findITerm Y]
      }
    }
  }
  set moved {}
  foreach chain $chains {
    foreach inst [lindex $chain 2] {
      dict set moved "[$inst getName]/SI" 1
    }
    set tail_load [lindex $chain 3]
    if {[string match *dbITerm $tail_load]} {
      dict set moved "[[$tail_load getInst] getName]/[[$tail_load getMTerm] getName]" 1
    }
  }
  set kept {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $moved $name]} continue
      lappend kept [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    }
  }

  # scan inputs off their nets, and buffers left driving nothing removed
  set heads [lmap chain $chains {lindex $chain 1}]
  set emptied {}
  foreach chain $chains {
    foreach inst [lindex $chain 2] {
      set si [$inst findITerm SI]
      lappend emptied [$si getNet]
      $si disconnect
    }
  }
  set removed 0
  while {[llength $emptied]} {
    set emptied [lassign $emptied net]
    if {[lsearch -exact $heads $net] >= 0} continue
    if {[llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input_net ne "NULL"} {
      lappend emptied $input_net
    }
  }

  # the new order cut into the chains at their old lengths
  set taken [dict create clk_core 0 rclk0 0 rclk1 0]
  foreach chain $chains {
    lassign $chain clock head_net flops tail_load
    set from [dict get $taken $clock]
    set to [expr {$from + [llength $flops] - 1}]
    set ordered [lrange [dict get $orders $clock] $from $to]
    dict set taken $clock [expr {$to + 1}]
    # no chain may end on a synchroniser's first stage
    set last [expr {[llength $ordered] - 1}]
    while {$last > 0 && [string match *stage1* [[lindex $ordered $last] getName]]} {
      incr last -1
    }
    set ordered [concat [lrange $ordered 0 [expr {$last - 1}]] [lrange $ordered [expr {$last + 1}] end] [list [lindex $ordered $last]]]
    set net $head_net
    foreach inst $ordered {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }
    $tail_load disconnect
    $tail_load connect $net
  }
  dict for {clock count} $taken {
    if {$count != [llength [dict get $orders $clock]]} {
      error "stitch: $count of [llength [dict get $orders $clock]] $clock flops placed in chains"
    }
  }
  set checked 0
  foreach entry $kept {
    lassign $entry inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    # a buffer removed above drove nothing
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL" || [$net getName] ne $net_name} {
      error "stitch: $inst_name/$pin_name left $net_name"
    }
    incr checked
  }
  puts "stitch: $checked input pins other than scan wiring kept their nets"
  lassign [scan_hops_off_leaf [scan_chains]] off hops
  puts "stitch: after reordering, $off of $hops scan hops cross between clock leaves; $removed scan buffers removed"
}

# scan-in pins whose flop shifts from a flop on its own clock leaf net
# Their hold slack is the clock-to-output delay less the skew between two
# pins of one net, which the estimates get nearly right, so they are repaired
# to a margin of their own (flow/cts.tcl, flow/groute.tcl). The scan
# predecessor is traced back through buffers and delay cells. Returns the
# timer's pins.
proc same_leaf_scan_pins {} {
  set found {}
  foreach pin [get_pins -quiet */SI] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      set driver [expr {[$input getNet] eq "NULL" ? "NULL" : [[$input getNet] getFirstOutput]}]
    }
    if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} continue
    if {[[$inst findITerm CLK] getNet] eq [[[$driver getInst] findITerm CLK] getNet]} {
      lappend found $pin
    }
  }
  if {![llength $found]} {
    error "stitch: no scan-in pin shifts from a flop on its own clock leaf"
  }
  return $found
}
