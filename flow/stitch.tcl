# scan chains by location
# Flops are grouped by the clock port that reaches them (through clock gates),
# each group is cut into vertical slabs of equal count, one chain a slab, and
# each slab is walked bottom to top in bands of alternating direction.

proc clock_source {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
}

proc scan_port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "stitch: no port $name"
  }
  return $bterm
}

proc stitch_chains {} {
  set block $::block
  # the core chains come first, each read clock has the last few
  set chains_lane $::env(SCAN_CHAINS_LANE)
  set chains_core [expr {[llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]] - 2 * $chains_lane}]
  set first_chain [dict create clk_core 0 rclk0 $chains_core rclk1 [expr {$chains_core + $chains_lane}]]
  set chain_count [dict create clk_core $chains_core rclk0 $chains_lane rclk1 $chains_lane]

  set members [dict create clk_core {} rclk0 {} rclk1 {}]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $members $clock]} {
      error "stitch: [$inst getName] is clocked from '$clock'"
    }
    lassign [$inst getLocation] x y
    dict lappend members $clock [list $x $y $inst]
  }

  # the constant driver of the unstitched scan outputs
  set ties {}
  for {set chain 0} {$chain < $chains_core + 2 * $chains_lane} {incr chain} {
    set bterm [scan_port_net scan_out\[$chain\]]
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      $bterm disconnect
      if {[lsearch $ties $net] < 0} {
        lappend ties $net
      }
    }
  }

  set band [expr {round(5.4 * [$block getDbUnitsPerMicron])}]
  dict for {clock flops} $members {
    set count [dict get $chain_count $clock]
    set flops [lsort -integer -index 0 $flops]
    set total [llength $flops]
    for {set slab 0} {$slab < $count} {incr slab} {
      set from [expr {$slab * $total / $count}]
      set to [expr {($slab + 1) * $total / $count - 1}]
      set ordered {}
      foreach flop [lrange $flops $from $to] {
        lassign $flop x y inst
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend ordered [list $row $key $inst]
      }
      set ordered [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {lindex $flop 2}]

      # no chain may end on a synchroniser's first stage
      set last [expr {[llength $ordered] - 1}]
      while {$last > 0 && [string match *stage1* [[lindex $ordered $last] getName]]} {
        incr last -1
      }
      set ordered [concat [lrange $ordered 0 [expr {$last - 1}]] [lrange $ordered [expr {$last + 1}] end] [list [lindex $ordered $last]]]

      set chain [expr {[dict get $first_chain $clock] + $slab}]
      set source [scan_port_net scan_in\[$chain\]]
      set net [$source getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_in\[$chain\]]
        $source connect $net
      }
      foreach inst $ordered {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block [$inst getName].scan_out]
          $output connect $net
        }
      }
      set sink [scan_port_net scan_out\[$chain\]]
      $sink connect $net
      puts [format "stitch: chain %d on %s, %d flops" $chain $clock [llength $ordered]]
    }
  }

  # drop tie cells left with nothing to drive
  foreach net $ties {
    if {[llength [$net getBTerms]] > 0} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $net
    }
  }
}
