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

# Study of a clock with one gate level (CTS_STUDY_ONE_GATE_LEVEL = 1, tree stage only): every gate
# behind a gate takes its clock from the clk pin instead, as it would if its unit's enable were ANDed
# into its own. The layout then no longer matches the RTL, which the equivalence check refuses; the
# setting serves to measure the tree of such a structure (runs/clock-03.rst), and is 0 in the flow.
if {$::env(CTS_STUDY_ONE_GATE_LEVEL)} {
  set clock_net [[$block findBTerm clk] getNet]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set driver [driver_of [[$inst findITerm CLK] getNet]]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $clock_net
    incr moved
  }
  puts "one gate level (study, not the RTL): $moved gates moved onto clk"
}

# Regional copies of the unit gates (CTS_GATE_REGION_SPAN um of half perimeter, 0 for none): the loads
# of a unit gate are halved by place until each part fits the span, and each part gets a copy of the
# gate on the same enable and test inputs, placed at the centroid of its part, so that the subtree
# under each copy stays local. Gates behind a gate and gates that clock an SRAM stay whole; a group
# gate goes with the part that holds it. The tree builder then builds the tree to the copies.
if {$::env(CTS_GATE_REGION_SPAN) > 0} {
  proc is_gate {inst} { string match ICG* [[$inst getMaster] getName] }
  proc loads_of {net} { lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm } }
  proc place_at_loads {inst net} {
    set xs {}
    set ys {}
    foreach iterm [loads_of $net] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
  }
  # Recursive halving along the longer side until a part spans at most SPAN (dbu, half perimeter)
  proc region_parts {points span} {
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] == 1 || $width + $height <= $span} {
      return [list $points]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    concat [region_parts [lrange $sorted 0 [expr {$half - 1}]] $span] [region_parts [lrange $sorted $half end] $span]
  }
  set span [expr {round($::env(CTS_GATE_REGION_SPAN) * $dbu)}]
  set copies 0
  foreach gate [$block getInsts] {
    if {![is_gate $gate]} continue
    set driver [driver_of [[$gate findITerm CLK] getNet]]
    if {$driver ne "NULL" && [is_gate [$driver getInst]]} continue
    set net [[$gate findITerm GCLK] getNet]
    set loads [loads_of $net]
    if {[lsearch -exact [lmap iterm $loads { [[$iterm getInst] getMaster] isBlock }] 1] >= 0} continue
    set points [lmap iterm $loads {
      lassign [$iterm getAvgXY] found x y
      list $iterm $x $y
    }]
    set parts [region_parts $points $span]
    if {[llength $parts] < 2} continue
    set index 0
    foreach part [lrange $parts 1 end] {
      incr index
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_region$index"]
      foreach iterm [$gate getITerms] {
        set input [$iterm getNet]
        if {$input eq "NULL" || [$iterm isOutputSignal]} continue
        [$copy findITerm [[$iterm getMTerm] getName]] connect $input
      }
      set output [odb::dbNet_create $block "[$gate getName]_region${index}_clock"]
      [$copy findITerm GCLK] connect $output
      foreach point $part {
        [lindex $point 0] disconnect
        [lindex $point 0] connect $output
      }
      place_at_loads $copy $output
      incr copies
    }
    place_at_loads $gate $net
    puts "gate regions: [$gate getName] in [llength $parts] regions"
  }
  puts "gate regions: $copies copies of unit gates"
  global_connect
  detailed_placement
}

# Tree
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) {*}$::env(PNR_CTS_OPTIONS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# apb_clk: two levels in place of the builder's four (flow/apb_tree.tcl), with APB_TREE = planned
if {$::env(APB_TREE) eq "planned"} {
  source flow/apb_tree.tcl
  estimate_parasitics -placement
} elseif {$::env(APB_TREE) ne "builder"} {
  error "APB_TREE is planned or builder, not $::env(APB_TREE)"
}

foreach inst $srams {
  dict set balanced $inst [arrival $inst clk]
}

# Each gate's clock pin moves up the tree to the tap that clocks its SRAMs nearest the lead ahead. The
# gate then stands by its loads, so that its own weak output drives a short wire, and tree buffers
# repeat the wire from the tap at most CTS_BUFFER_DISTANCE apart, the first beside the tap's buffer so
# that the tap's net grows by no more than a pin. A far tap can lose in wire what it gains in arrival,
# so the taps of the branch are tried in turn, from the nearest up to the first that reaches the lead,
# and the best is kept.
proc hang {gate tap} {
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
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
  set gate_x [expr {$sum_x / $loads}]
  set gate_y [expr {$sum_y / $loads}]
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED

  set repeaters {}
  set net $tap
  set tap_driver [driver_of $tap]
  if {$tap_driver ne "NULL"} {
    lassign [$tap_driver getAvgXY] found tap_x tap_y
    set span [expr {abs($gate_x - $tap_x) + abs($gate_y - $tap_y)}]
    set count [expr {int(ceil($span / ($::env(CTS_BUFFER_DISTANCE) * double($::dbu))))}]
    if {$count < 2} {
      set count 0
    }
    for {set k 0} {$k < $count} {incr k} {
      set name "[$gate getName]_repeat_[expr {$k + 1}]"
      set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster [lindex $::tree_buffers 0]] $name]
      [$buffer findITerm A] connect $net
      # A net may not share its instance's name: the netlist readers of sign-off refuse that.
      set net [odb::dbNet_create $::block "${name}_clock"]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      set share [expr {double($k) / $count}]
      $buffer setLocation [expr {round($tap_x + $share * ($gate_x - $tap_x))}] [expr {round($tap_y + $share * ($gate_y - $tap_y))}]
      $buffer setPlacementStatus PLACED
      lappend repeaters $buffer
    }
  }
  $clock_pin connect $net
  return $repeaters
}

proc unhang {gate repeaters net location} {
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  set nets [lmap buffer $repeaters { [$buffer findITerm Y] getNet }]
  foreach buffer $repeaters {
    odb::dbInst_destroy $buffer
  }
  foreach repeated $nets {
    odb::dbNet_destroy $repeated
  }
  $clock_pin connect $net
  $gate setLocation {*}$location
}

proc mean_arrival {insts} {
  expr {[tcl::mathop::+ {*}[lmap inst $insts { arrival $inst clk }]] / double([llength $insts])}
}

set done {}
set moved {}
foreach inst $srams {
  set gate [gate_above [[$inst findITerm clk] getNet]]
  if {$gate eq "NULL" || $gate in $done} continue
  set below [sinks_below [[$gate findITerm GCLK] getNet]]
  if {[lsearch -exact -not [lmap iterm $below { [[$iterm getInst] getMaster] isBlock }] 1] >= 0} continue
  lappend done $gate
  set members [lmap iterm $below { $iterm getInst }]
  set clock_pin [$gate findITerm CLK]
  set old [$clock_pin getNet]
  set location [$gate getLocation]
  set goal [expr {[tcl::mathop::+ {*}[lmap member $members { dict get $balanced $member }]] / double([llength $members]) - $lead}]

  set best [list $lead $old -1]
  set levels 0
  foreach entry [branch $old] {
    set tap [lindex $entry 0]
    set repeaters [hang $gate $tap]
    estimate_parasitics -placement
    set fed [mean_arrival $members]
    if {abs($fed - $goal) < [lindex $best 0]} {
      set best [list [expr {abs($fed - $goal)}] $tap $levels]
    }
    unhang $gate $repeaters $old $location
    incr levels
    if {$fed <= $goal} break
  }

  lassign $best miss tap levels
  if {$levels < 0} {
    set how "gate [$gate getName] kept in place"
  } else {
    set repeaters [hang $gate $tap]
    prune $old
    set how "gate [$gate getName] moved up past [expr {$levels + 1}] tree buffers, [llength $repeaters] repeaters"
  }
  foreach member $members {
    dict set moved $member $how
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
if {[info exists ::apb_tree_cells]} {
  foreach inst $::apb_tree_cells {
    $inst setDoNotTouch 1
  }
}

check_placement -verbose
report_clock_latency -digits 1

source flow/save.tcl
