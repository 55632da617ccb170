set out $::env(OUT)
set_thread_count $::env(THREADS)

# timing views: slow and fast corners, every threshold voltage
define_corners ss ff
foreach lib $::env(LIBS_SS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(LIBS_FF) {
  read_liberty -corner ff $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty -corner ss $lib
  read_liberty -corner ff $lib
}

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

proc set_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # the platform gives the top straps no resistance, which stops power analysis
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# threshold voltages held back until timing repair
proc hold_back_vt {flavours} {
  foreach flavour $flavours {
    set_dont_use [get_lib_cells */*_ASAP7_75t_$flavour]
  }
}

# Constraints are read with object queries that fail when they match nothing,
# so that a stale name stops the flow instead of dropping its constraint.
proc read_constraints {file} {
  set queries {get_cells get_pins get_ports get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [format {
      set found [::loose_%1$s {*}$args]
      if {![llength $found]} {
        error "constraints: %1$s $args matches nothing"
      }
      return $found
    } $query]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    error $message
  }
}

# every timing endpoint constrained and every register clocked
# OpenSTA counts an endpoint reached only from an asynchronous input as
# unconstrained even when a set_max_delay bounds it, so such endpoints pass
# when a bounded path reaches them.
proc check_constrained {} {
  set failed 0
  foreach problem [sta::check_timing_cmd 0 0 0 1 1 0 0] {
    set objects [lrange $problem 1 end]
    if {[string match "*unconstrained endpoint*" [lindex $problem 0]]} {
      set objects [lmap name $objects {
        set pin [get_ports -quiet $name]
        if {![llength $pin]} {
          set pin [get_pins -quiet $name]
        }
        if {[llength [find_timing_paths -to $pin -path_delay max]]} continue
        set name
      }]
    }
    if {![llength $objects]} continue
    puts [lindex $problem 0]
    foreach object [lrange $objects 0 20] {
      puts "  $object"
    }
    set failed 1
  }
  if {$failed} {
    error "constraints: unconstrained endpoints or unclocked registers"
  }
}

# every supply pin on its net; with grid, each net also a connected grid
proc check_supplies {{grid ""}} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    incr instances([$inst getMaster])
  }
  set expected(POWER) 0
  set expected(GROUND) 0
  foreach master [array names instances] {
    foreach mterm [$master getMTerms] {
      set type [$mterm getSigType]
      if {$type eq "POWER" || $type eq "GROUND"} {
        incr expected($type) $instances($master)
      }
    }
  }
  foreach {net type} {VDD POWER VSS GROUND} {
    set connected [llength [[$block findNet $net] getITerms]]
    if {$connected != $expected($type)} {
      error "supplies: $net reaches $connected of $expected($type) supply pins"
    }
    if {$grid eq "grid"} {
      check_power_grid -net $net
    }
  }
}
