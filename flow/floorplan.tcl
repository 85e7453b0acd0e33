# Floorplan: die, rows, tracks and routing layers
source flow/load.tcl

# Netlist facts for the floorplan calculation
set facts_file $stage_dir/netlist_facts.tsv
set facts [open $facts_file w]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $facts [join [list layer [$layer getName] [$layer getDirection] [expr {[$layer getPitch] / double($dbu)}]] \t]
  }
}
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(SITE)]
  if {$found ne "NULL"} { set site $found }
}
puts $facts [join [list site [$site getName] [expr {[$site getWidth] / double($dbu)}] [expr {[$site getHeight] / double($dbu)}]] \t]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    puts $facts [join [list master [$master getName] [$master getType] \
      [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]] \t]
  }
}
foreach inst [$block getInsts] {
  dict incr used [[$inst getMaster] getName]
}
dict for {name count} $used {
  puts $facts [join [list used $name $count] \t]
}
foreach bterm [$block getBTerms] {
  puts $facts [join [list port [$bterm getName] [$bterm getIoType]] \t]
}

# Macro pins, at their centres in the master's own coordinates
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  puts $facts [join [list macro [$inst getName] [$master getName]] \t]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set box [$mterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    puts $facts [join [list pin [$inst getName] [$mterm getName] [$mterm getIoType] \
      [expr {$net eq "NULL" ? "-" : [$net getName]}] $x $y] \t]
  }
}
close $facts

# Outline and macro plan
exec python3 flow/floorplan.py $facts_file $stage_dir >@ stdout 2>@ stderr
source $stage_dir/plan.tcl

initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source flow/save.tcl
