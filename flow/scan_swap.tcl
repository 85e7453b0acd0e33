# Scan swap: every flop becomes its scan twin, SE on scan_en, data kept on D, SI tied low until stitching
source flow/load.tcl

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "scan swap: no master $name in the libraries"
  }
  return $master
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan swap: the design has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set scan_en [port_net $block scan_en]

# One tie cell holds every SI low. It, its net and scan_en stay out of repairs until the stitch, which
# replaces the tie and gives scan_en a tree of its own.
set tie [odb::dbInst_create $block [find_master $::env(SCAN_TIE_CELL)] scan_si_tie]
set tie_net [odb::dbNet_create $block scan_si_tie]
[$tie findITerm L] connect $tie_net

# Twins keep the name, the clock and D; a flop with Q gets an inverter behind the twin's QN
set swapped [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set twin ""
  foreach pair $::env(SCAN_TWINS) {
    lassign [split $pair :] flop scan
    if {[string match "${flop}_*" $master]} {
      set twin [find_master $scan[string range $master [string length $flop] end]]
    }
  }
  if {$twin eq ""} continue

  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    if {[dict exists $nets $pin]} {
      [$new findITerm $pin] connect [dict get $nets $pin]
    }
  }
  if {[dict exists $nets Q]} {
    set inverted [odb::dbNet_create $block "${name}_qn"]
    [$new findITerm QN] connect $inverted
    set inverter [odb::dbInst_create $block [find_master $::env(SCAN_INVERTER_CELL)] "${name}_q"]
    [$inverter findITerm A] connect $inverted
    [$inverter findITerm Y] connect [dict get $nets Q]
  }
  [$new findITerm SE] connect $scan_en
  [$new findITerm SI] connect $tie_net
  dict incr swapped "$master -> [$twin getName]"
}
global_connect
$tie setDoNotTouch 1
$tie_net setDoNotTouch 1
$scan_en setDoNotTouch 1

# Report
set count 0
dict for {pair n} $swapped {
  puts [format "scan swap: %6d %s" $n $pair]
  incr count $n
}
puts "scan swap: $count flops swapped"
if {$count == 0} {
  error "scan swap: no flop found"
}

set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "scan swap: cells and taps %.1f um2, macros %.1f um2, core %.1f um2, utilization %.2f%%" \
  $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

source flow/save.tcl
