# Clock trees of clk and apb_clk, with the SRAMs clocked ahead of their registers
source flow/load.tcl
source flow/timing.tcl

set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)

# SRAM clocks
# The tree balances each SRAM with the registers, and the SRAMs' 50 ps of hold would then cost several
# buffers on each of their thousands of inputs. So every SRAM is clocked SRAM_CLOCK_LEAD ahead instead:
# the clock gate in front of the SRAMs moves up the tree by that much once the tree is built. A gate
# that clocks registers too is first copied, and the copy takes the SRAMs.
set tree_buffers [concat $::env(CTS_ROOT_BUFFER) $::env(CTS_BUFFERS)]
set lead $::env(SRAM_CLOCK_LEAD)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_tree_buffer {inst} {
  expr {[[$inst getMaster] getName] in $::tree_buffers}
}

proc arrival {inst pin} {
  set sta_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == $pin"]
  expr {([get_property $sta_pin arrival_max_rise] + [get_property $sta_pin arrival_min_rise]) / 2}
}

# Branch above a net, through tree buffers: each buffer's input net and the arrival at that input
proc branch {net} {
  set nets {}
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} break
    set inst [$driver getInst]
    set input [$inst findITerm A]
    lappend nets [list [$input getNet] [arrival $inst A] $inst]
    set net [$input getNet]
  }
  return $nets
}

# The gate at the head of a branch, or NULL
proc gate_above {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![is_tree_buffer $inst]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Clock pins below a net, through tree buffers
proc sinks_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_tree_buffer $inst]} {
      set found [concat $found [sinks_below [[$inst findITerm Y] getNet]]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# A tree buffer left without loads goes, and so may the one above it
proc prune {net} {
  while {[llength [$net getITerms]] == 1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} return
    set inst [$driver getInst]
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

# The net of a branch whose arrival is nearest to the aim, and how many nets above the first it lies
proc nearest {up aim} {
  set best ""
  set levels 0
  foreach entry $up {
    lassign $entry net at
    set miss [expr {abs($at - $aim)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $net $levels]
    }
    incr levels
  }
  lrange $best 1 2
}

set srams [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]

# Gate copies for SRAMs beside registers
set shared {}
foreach inst $srams {
  set gate [[driver_of [[$inst findITerm clk] getNet]] getInst]
  set others [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
    set iterm
  }]
  if {![llength $others]} continue
  dict lappend shared $gate $inst
}
dict for {gate members} $shared {
  set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_sram"]
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal]} continue
    [$copy findITerm [[$iterm getMTerm] getName]] connect $net
  }
  set net [odb::dbNet_create $block "[$gate getName]_sram_clock"]
  [$copy findITerm GCLK] connect $net
  foreach inst $members {
    [$inst findITerm clk] disconnect
    [$inst findITerm clk] connect $net
  }
  $copy setLocation {*}[$gate getLocation]
  $copy setPlacementStatus PLACED
  puts "SRAM clocks: [$copy getName] takes [llength $members] SRAMs off [$gate getName]"
}
global_connect
detailed_placement

# Tree
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) {*}$::env(PNR_CTS_OPTIONS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach inst $srams {
  dict set balanced $inst [arrival $inst clk]
}

# Each gate's clock pin moves to the net whose arrival lies the lead ahead
set done {}
set moved {}
foreach inst $srams {
  set gate [gate_above [[$inst findITerm clk] getNet]]
  if {$gate eq "NULL" || $gate in $done} continue
  set below [sinks_below [[$gate findITerm GCLK] getNet]]
  if {[lsearch -exact -not [lmap iterm $below { [[$iterm getInst] getMaster] isBlock }] 1] >= 0} continue
  lappend done $gate
  set clock_pin [$gate findITerm CLK]
  set old [$clock_pin getNet]
  lassign [nearest [branch $old] [expr {[arrival $gate CLK] - $lead}]] tap levels
  $clock_pin disconnect
  $clock_pin connect $tap
  prune $old

  # The tap's buffer can lie 100 um or more from the SRAMs, and one wire over all of it gave a clock
  # slew of 57 ps at the typical corner. The gate goes halfway, so that it repeats the wire.
  set tap_driver [driver_of $tap]
  if {$tap_driver ne "NULL"} {
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
    lassign [$tap_driver getAvgXY] found x y
    $gate setLocation [expr {($x + $sum_x / $loads) / 2}] [expr {($y + $sum_y / $loads) / 2}]
    $gate setPlacementStatus PLACED
  }
  foreach iterm $below {
    dict set moved [$iterm getInst] "gate [$gate getName] moved up past [expr {$levels + 1}] tree buffers"
  }
}

foreach inst $srams {
  if {![dict exists $moved $inst]} {
    error "SRAM clocks: [$inst getName] hangs from no clock gate of its own"
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

set leads [open $stage_dir/sram_clocks.txt w]
puts $leads [join {sram balanced_ps fed_ps lead_ps how} \t]
foreach inst $srams {
  set was [dict get $balanced $inst]
  set now [arrival $inst clk]
  puts $leads [join [list [$inst getName] [format %.1f $was] [format %.1f $now] [format %.1f [expr {$was - $now}]] [dict get $moved $inst]] \t]
  puts [format "SRAM clock %-45s balanced %6.1f fed %6.1f lead %5.1f ps, %s" [$inst getName] $was $now [expr {$was - $now}] [dict get $moved $inst]]
}
close $leads

# The tree's own buffers stay as built through the repairs
foreach inst [$block getInsts] {
  if {[is_tree_buffer $inst]} {
    $inst setDoNotTouch 1
  }
}

check_placement -verbose
report_clock_latency -digits 1

source flow/save.tcl
