# Gated branches balanced against the register tree
# The tree builder gives the clock gates a shallow tree of their own from the
# tap, apart from the register tree, and does not balance the two: in run
# second-route the registers behind the window's gates were clocked at 271 to
# 310 ps at SS against 320 to 382 ps for the rest. The gates' tree is
# delayed at its root by a chain of clock buffers until the median arrival of
# its registers comes within half a buffer of the register tree's median.
# The chain stands at the tap, so that the trunk's last buffer drives only
# the two roots beside it: with the chain at the gates' root, the tap net
# ran 140 um and that buffer took 31 ps instead of 25 at SS.
# (Hanging each gate on a register-tree net of the right arrival was tried on
# the second route's tree: the nets near the window's gates are few, 30 of 32
# gates fell on one net, and its arrival moved by 90 ps.) Arrivals are taken
# from the timer with the parasitics in force.

# latest rising arrival at a timer pin, in ps
proc arrival_ps {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    # arrivals are found on demand: a slack query brings them up to date
    sta::worst_slack -max
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  }
  if {$path eq "NULL"} {
    error "balance: no arrival at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e12}]
}

proc iterm_pin {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} {
    error "balance: no timer pin for [[$iterm getInst] getName]"
  }
  return $pin
}

# register clock pins and buffer-driven nets below a net, through buffers
# and, when asked, through clock gates
proc clock_tree_below {net {through_gates 0}} {
  set sinks {}
  set nets [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || ($through_gates && [string match ICG* $master])} {
        set out [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
          lappend queue $out
        }
      } elseif {[string match SDFH* $master]} {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $nets]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc balance_gated_branches {block tap_net register_net buffer_cell} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [clock_tree_below $register_net] register_sinks
  set register_arrivals [lmap iterm $register_sinks {arrival_ps [iterm_pin $iterm]}]
  # The placement estimate puts the gates' registers earlier against the
  # register tree than the routes do: in run ninth-route their median stood
  # 1.4 ps before the register tree's at this point and 9.5 ps after it once
  # routed and extracted at SS, 10.9 ps apart. The target is moved by that.
  set estimate_lead 10.9
  set target [expr {[median $register_arrivals] - $estimate_lead}]
  puts [format "balance: %d registers on the register tree, arrivals %.1f to %.1f ps, median %.1f ps, target %.1f ps" \
    [llength $register_sinks] [tcl::mathfunc::min {*}$register_arrivals] \
    [tcl::mathfunc::max {*}$register_arrivals] [median $register_arrivals] $target]

  # the tap's loads other than the register tree's root
  set roots {}
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set out [$inst findITerm Y]
    if {$out ne "NULL" && [$out getNet] eq $register_net} continue
    lappend roots $iterm
  }
  if {![llength $roots]} {
    error "balance: the tap drives nothing but the register tree"
  }
  set inserted 0
  foreach root $roots {
    set inst [$root getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} {
      error "balance: [$inst getName] ($master) on the tap is neither a buffer nor a clock gate"
    }
    set out [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
    lassign [clock_tree_below [$out getNet] 1] sinks
    if {![llength $sinks]} {
      error "balance: no register below [$inst getName]"
    }
    set pin [iterm_pin $root]
    set box [[[$tap_net getFirstOutput] getInst] getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    set before [median [lmap iterm $sinks {arrival_ps [iterm_pin $iterm]}]]
    set median $before
    # The first buffer always goes in: it keeps the long wire to the gates'
    # root off the trunk's last buffer, without which the whole register tree
    # came 13 ps later at the global-route estimate (its median from 304.4 to
    # 317.2 ps). More go in while each brings the median nearer the target;
    # one that would leave it farther past the target than it was short is
    # taken out.
    set count 0
    while {$count < 16 && ($count == 0 || $target - $median > 0)} {
      set added [sta::sta_to_db_inst [insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] \
        -location $location -buffer_name clock_gate_delay]]
      estimate_parasitics -placement
      set next [median [lmap iterm $sinks {arrival_ps [iterm_pin $iterm]}]]
      if {$next <= $median} {
        error "balance: a buffer before [$inst getName] did not delay its registers"
      }
      if {$count > 0 && $next - $target > $target - $median} {
        set input_net [[$added findITerm A] getNet]
        set output_net [[$added findITerm Y] getNet]
        foreach iterm [$output_net getITerms] {
          if {[$iterm getInst] eq $added} continue
          $iterm disconnect
          $iterm connect $input_net
        }
        odb::dbInst_destroy $added
        odb::dbNet_destroy $output_net
        estimate_parasitics -placement
        puts [format "balance: a buffer before %s would put its median at %.1f ps, %.1f ps past the target; left out" \
          [$inst getName] $next [expr {$next - $target}]]
        break
      }
      set median $next
      set last $added
      incr count
    }
    # The last buffer takes the size that brings the median nearest the target:
    # a step of the smallest is about 25 ps, too coarse for a tail of 13 ps.
    if {$count > 0} {
      set best_master [$last getMaster]
      set best_median $median
      foreach size {BUFx12f BUFx16f} {
        set master [[ord::get_db] findMaster [regsub {^BUF[^_]*} [$best_master getName] $size]]
        if {$master eq "NULL"} {
          error "balance: no $size beside [$best_master getName]"
        }
        $last swapMaster $master
        estimate_parasitics -placement
        set sized [median [lmap iterm $sinks {arrival_ps [iterm_pin $iterm]}]]
        if {abs($sized - $target) < abs($best_median - $target)} {
          set best_master $master
          set best_median $sized
        }
      }
      $last swapMaster $best_master
      estimate_parasitics -placement
      set median [median [lmap iterm $sinks {arrival_ps [iterm_pin $iterm]}]]
      puts [format "balance: the last buffer before %s is a %s" [$inst getName] [$best_master getName]]
    }
    incr inserted $count
    puts [format "balance: %d registers below %s, median %.1f ps, %d buffers before it, median now %.1f ps" \
      [llength $sinks] [$inst getName] $before $count $median]
  }
  puts "balance: $inserted buffers inserted ahead of the clock gates' tree"
}
