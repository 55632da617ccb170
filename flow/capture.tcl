# capture flops by their pins
# Each capture flop goes to the free slot of its lane's fence nearest the x of
# the pin that drives it, so the flops keep the order of the pins. They stay
# firm, and the fences are lifted during global placement: the placer diverged
# on fence groups of a few hundred cells beside the whole design (GPL-0307),
# and on fences holding fixed cells only (GPL-0304).

proc place_capture_strips {} {
  set block $::block
  set dbu [$block getDbUnitsPerMicron]
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set rows {}
    foreach row [$block getRows] {
      set bounds [$row getBBox]
      if {[$bounds yMin] < [$box yMin] || [$bounds yMax] > [$box yMax]} continue
      lappend rows $row
    }
    set site [[lindex $rows 0] getSpacing]

    # free sites of each row inside the fence, taps taken out
    set used {}
    foreach row $rows {
      dict set used [$row getName] {}
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP}} continue
      set bounds [$inst getBBox]
      if {[$bounds xMax] <= [$box xMin] || [$bounds xMin] >= [$box xMax]} continue
      foreach row $rows {
        if {[[$row getBBox] yMin] != [$bounds yMin]} continue
        set origin [[$row getBBox] xMin]
        for {set s [expr {([$bounds xMin] - $origin) / $site}]} {$s < ([$bounds xMax] - $origin + $site - 1) / $site} {incr s} {
          dict lappend used [$row getName] $s
        }
      }
    }

    # flops in the order of their pins
    set flops {}
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        set net [[$inst findITerm D] getNet]
        set pin [lindex [$net getBTerms] 0]
        if {$pin eq ""} {
          error "capture: [$inst getName] is not driven by a pin"
        }
        lappend flops [list [lindex [$pin getFirstPinLocation] 1] $inst]
      }
    }

    foreach flop [lsort -integer -index 0 $flops] {
      lassign $flop target inst
      set width [expr {[[$inst getMaster] getWidth] / $site}]
      set best ""
      foreach row $rows {
        set origin [[$row getBBox] xMin]
        set low [expr {([$box xMin] - $origin + $site - 1) / $site}]
        set high [expr {([$box xMax] - $origin) / $site - $width}]
        set want [expr {round(double($target - $origin) / $site - $width / 2.0)}]
        set taken [dict get $used [$row getName]]
        for {set step 0} {$step <= $high - $low} {incr step} {
          set found ""
          foreach start [list [expr {$want - $step}] [expr {$want + $step}]] {
            if {$start < $low || $start > $high} continue
            set free 1
            for {set s $start} {$s < $start + $width} {incr s} {
              if {$s in $taken} {
                set free 0
                break
              }
            }
            if {$free} {
              set found $start
              break
            }
          }
          if {$found ne ""} break
        }
        if {$found ne "" && ($best eq "" || $step < [lindex $best 0])} {
          set best [list $step $row $found]
        }
      }
      if {$best eq ""} {
        error "capture: no room for [$inst getName] in [$region getName]"
      }
      lassign $best step row start
      for {set s $start} {$s < $start + $width} {incr s} {
        dict lappend used [$row getName] $s
      }
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {[[$row getBBox] xMin] + $start * $site}] [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
    }
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend ::capture_fences [list [$region getName] [$region getRegionType] $corners [lmap flop $flops {lindex $flop 1}]]
    puts "capture: [llength $flops] flops placed in [$region getName]"
  }
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}

# the fences again, once global placement is done
proc restore_capture_fences {} {
  foreach fence $::capture_fences {
    lassign $fence name type corners members
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType $type
    odb::dbBox_create $region {*}$corners
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
      $group addInst $inst
    }
  }
}
