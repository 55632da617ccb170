source $::env(FLOW_DIR)/setup.tcl
read_db $out/floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# scan flops
# Every DFFHQN becomes the SDFH of the same drive, whose QN has the same
# function while SE is low. Scan enable goes to every flop now; SI is left
# open until the chains are stitched by location after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan: no scan twin for $master"
  }
  # the kit's scan flop has more pins, so the instance is rebuilt under its own name
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DH* $master] || [string match DLL* $master]} {
    incr plain
  }
}
if {$plain} {
  error "scan: $plain registers have no scan twin"
}
global_connect
puts "scan: $swapped flops swapped"

write_db $out/scan.odb
