# Clock trees of clk and apb_clk, built by level and balanced at the registers
source flow/load.tcl
source flow/timing.tcl

set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]

proc dbu {microns} { expr {round($microns * $::dbu)} }
proc master {name} { [ord::get_db] findMaster $name }

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc loads_of {net} {
  lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }
}
proc is_gate {inst} { string match ICG* [[$inst getMaster] getName] }
proc gate_output {gate} { [$gate findITerm GCLK] getNet }
proc position {iterm} {
  lassign [$iterm getAvgXY] found x y
  list $x $y
}

proc arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins $name]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    error "clock tree: no clock arrival at $name ($early, $late)"
  }
  expr {($late + $early) / 2}
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }
proc update {} { estimate_parasitics -placement }

# New cells of the trees are named clkbuf_*, their nets clknet_*
set ::cell_count 0
proc tree_buffer {master_name input x y {kind tree}} {
  incr ::cell_count
  set name "clkbuf_${kind}_$::cell_count"
  set inst [odb::dbInst_create $::block [master $master_name] $name]
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $::block "clknet_${kind}_$::cell_count"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  if {$kind ni {leaf pad}} {
    lappend ::upper_nets $net
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_net_routing -layers $::env(CLOCK_TRUNK_LAYERS) [get_nets [$net getName]]
  }
  return $net
}
set ::upper_nets {}
set ::top_goals {}

# Recursive halving along the longer side, by count, until a part has at most SIZE members and spans
# at most SPAN (half perimeter). Members are {id x y}.
proc split_points {points size span} {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $size && $width + $height <= $span} {
    return [list $points]
  }
  if {[llength $points] == 1} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  # Halves in multiples of SIZE where that is near, so that parts come out full
  set half [expr {[llength $sorted] / 2}]
  set parts [expr {int(ceil([llength $sorted] / double($size)))}]
  if {$parts > 1} {
    set half [expr {int(round($parts / 2.0 - 0.01) * [llength $sorted] / double($parts))}]
    if {$half < 1} { set half 1 }
  }
  concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_points [lrange $sorted $half end] $size $span]
}

proc centroid {points} {
  list [mean [lmap point $points { lindex $point 1 }]] [mean [lmap point $points { lindex $point 2 }]]
}

# Levels of buffers under NET for the load pins LOADS: a first level over the loads, then branch
# levels until at most TOP nodes remain, which the net drives. Every load ends the same number of
# levels down. FIRST is {size span buffer kind} of the first level.
proc build_levels {net loads top first} {
  set nodes [lmap iterm $loads { list $iterm {*}[position $iterm] }]
  set level 0
  lassign $first size span buffer kind
  while {[llength $nodes] > $top || $level == 0} {
    set next {}
    foreach part [split_points $nodes $size [dbu $span]] {
      lassign [centroid $part] x y
      set output [tree_buffer $buffer $net $x $y $kind]
      foreach member $part {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $output
      }
      set inst [[driver_of $output] getInst]
      lappend next [list [$inst findITerm A] [expr {round($x)}] [expr {round($y)}]]
    }
    # a level that merges nothing spans twice as far next time
    if {[llength $next] >= [llength $nodes]} {
      set span [expr {$span * 2}]
    } else {
      lassign [list $::branch_size $::env(CLOCK_BRANCH_SPAN)] size span
    }
    set nodes $next
    incr level
    lassign [list $::branch_buffer branch] buffer kind
    if {$level > 12} {
      error "clock tree: no convergence under [$net getName]"
    }
  }
  return $level
}
proc leaf_level {} { list $::leaf_size $::env(CLOCK_LEAF_SPAN) $::leaf_buffer leaf }

# Depth of a clock pin: the mean arrival of the registers below it less the arrival at the pin
proc registers_below {net} {
  set found {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set output [[$inst getMaster] getName]
    if {[is_gate $inst]} {
      set found [concat $found [registers_below [gate_output $inst]]]
    } elseif {[regexp {^BUF} $output]} {
      set found [concat $found [registers_below [[$inst findITerm Y] getNet]]]
    } elseif {![[$inst getMaster] isBlock]} {
      lappend found $iterm
    }
  }
  return $found
}

proc srams_below {net} {
  set found {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend found $iterm
    } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set found [concat $found [srams_below [[$inst findITerm Y] getNet]]]
    }
  }
  return $found
}
proc sram_gate {gate} {
  expr {![llength [registers_below [gate_output $gate]]]}
}

# Depth of a gate's clock pin: the mean arrival of its registers, or of its SRAMs, less the pin's
proc depth {pin} {
  set net [gate_output [$pin getInst]]
  set sinks [registers_below $net]
  if {![llength $sinks]} {
    set sinks [srams_below $net]
  }
  expr {[mean [lmap iterm $sinks { arrival $iterm }]] - [arrival $pin]}
}

# Taps: the outputs of the tree cells under a net with their arrival
proc taps_below {net} {
  set found [list $net]
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[string match clkbuf_* [$inst getName]] && ![string match clkbuf_pad_* [$inst getName]]} {
      set found [concat $found [taps_below [[$inst findITerm Y] getNet]]]
    }
  }
  return $found
}
proc net_arrival {net} { arrival [driver_of $net] }

# Repeaters from a tap towards a pin, every CLOCK_FEED_PITCH, the last beside the pin; returns the net
# to hang the pin on and the repeaters
proc feed {tap pin} {
  lassign [position [driver_of $tap]] tx ty
  lassign [position $pin] px py
  set span [expr {abs($px - $tx) + abs($py - $ty)}]
  set count [expr {int(ceil($span / double([dbu $::env(CLOCK_FEED_PITCH)])))}]
  set repeaters {}
  set net $tap
  for {set k 1} {$k <= $count} {incr k} {
    set share [expr {double($k) / $count}]
    set net [tree_buffer $::branch_buffer $net [expr {$tx + $share * ($px - $tx)}] [expr {$ty + $share * ($py - $ty)}] feed]
    lappend repeaters [[driver_of $net] getInst]
  }
  list $net $repeaters
}
proc unfeed {repeaters} {
  foreach inst [lreverse $repeaters] {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}
# Worst slew at the pins of a net: the far loads of a long net see far slower edges than its driver
proc output_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

# Hang the clock pin PIN where its registers land nearest TARGET: on the latest tap under ROOT that
# is early enough, with pad buffers beside the pin for what the tap leaves short
proc hang {pin root target kind} {
  set need [expr {$target - [depth $pin]}]
  lassign [position $pin] px py
  set best ""
  set taps [taps_below $root]
  if {$kind eq "top"} {
    set taps [concat $::early_taps $taps]
  }
  set candidates {}
  foreach tap $taps {
    if {[driver_of $tap] eq "NULL"} continue
    set at [net_arrival $tap]
    lassign [position [driver_of $tap]] tx ty
    set distance [expr {(abs($tx - $px) + abs($ty - $py)) / double($::dbu)}]
    if {$distance > $::tap_reach || $at > $need} continue
    # later taps first, nearer ones among equals
    lappend candidates [list $tap [expr {$at - 0.05 * $distance}]]
  }
  # Beyond reach, the earliest taps are fed through repeaters
  set far {}
  foreach tap $taps {
    if {[driver_of $tap] eq "NULL"} continue
    lassign [position [driver_of $tap]] tx ty
    set distance [expr {(abs($tx - $px) + abs($ty - $py)) / double($::dbu)}]
    if {$distance > $::tap_reach} {
      lappend far [list $tap [net_arrival $tap] $distance]
    }
  }
  foreach entry [lrange [lsort -real -index 1 $far] 0 2] {
    lappend candidates [list [lindex $entry 0] [expr {-1e6 - [lindex $entry 2]}] feed]
  }
  # The wire to the pin and its load come on top of the tap's own arrival: the first candidate whose
  # arrival at the pin is not late, and whose net keeps its slew, is kept
  $pin disconnect
  set kept 0
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    set tap [lindex $candidate 0]
    set repeaters {}
    if {[lindex $candidate 2] eq "feed"} {
      lassign [feed $tap $pin] tap repeaters
    }
    $pin connect $tap
    update
    if {[arrival $pin] <= $need + $::pad_step / 2 && [output_slew $tap] <= $::env(CLOCK_SLEW_TARGET) && \
        ([llength $repeaters] == 0 || [output_slew [lindex $candidate 0]] <= $::env(CLOCK_SLEW_TARGET))} {
      set kept 1
      break
    }
    $pin disconnect
    unfeed $repeaters
  }
  if {!$kept} {
    # nothing keeps both: the earliest tap, fed, and the slew is left to the check
    set tap [lindex [lindex [lsort -real -index 1 [concat $far [list [list $root 0 0]]]] 0] 0]
    lassign [feed $tap $pin] net repeaters
    $pin connect $net
    update
    puts "clock tree: no tap keeps the slew of [[$pin getInst] getName]"
  }
  set pads 0
  while {[arrival $pin] < $need - $::pad_step / 2} {
    set net [$pin getNet]
    $pin disconnect
    set output [tree_buffer $::pad_buffer $net $px $py pad]
    $pin connect $output
    update
    incr pads
    if {$pads > $::env(CLOCK_PAD_LIMIT)} {
      error "clock tree: [[$pin getInst] getName] needs more than $::env(CLOCK_PAD_LIMIT) pads"
    }
  }
  return $pads
}

set leaf_size $::env(CLOCK_LEAF_SIZE)
set leaf_span [dbu $::env(CLOCK_LEAF_SPAN)]
set leaf_buffer $::env(CLOCK_LEAF_BUFFER)
set branch_size $::env(CLOCK_BRANCH_SIZE)
set branch_span [dbu $::env(CLOCK_BRANCH_SPAN)]
set tap_reach $::env(CLOCK_BRANCH_SPAN)
set branch_buffer $::env(CLOCK_BRANCH_BUFFER)
set pad_buffer $::env(CLOCK_PAD_BUFFER)
set pad_step $::env(CLOCK_PAD_STEP)
set lead $::env(SRAM_CLOCK_LEAD)
create_ndr -name clock_trunk -spacing $::env(CLOCK_TRUNK_SPACING) -width $::env(CLOCK_TRUNK_WIDTH)

# SRAM clocks
# A gate that clocks an SRAM and registers is first copied, and the copy takes the SRAMs, so that the
# SRAMs can be clocked SRAM_CLOCK_LEAD ahead of the registers (their 50 ps of hold).
set srams [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
set shared {}
foreach inst $srams {
  set gate [[driver_of [[$inst findITerm clk] getNet]] getInst]
  set others [lmap iterm [loads_of [gate_output $gate]] {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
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

# Regional copies of the unit gates whose loads spread over more than CLOCK_REGION_SPAN (half perimeter):
# the loads are halved by place until each part fits, and each part gets a copy of the gate with the
# same inputs, so that each subtree stays local. A gate fed by another gate is left whole unless
# CLOCK_REGION_GROUPS is 1.
proc split_gate {gate} {
  set net [gate_output $gate]
  set loads [loads_of $net]
  set points [lmap iterm $loads { list $iterm {*}[position $iterm] }]
  set parts [split_points $points 1000000 [dbu $::env(CLOCK_REGION_SPAN)]]
  if {[llength $parts] < 2} {
    return 0
  }
  set index 0
  foreach part [lrange $parts 1 end] {
    incr index
    set copy [odb::dbInst_create $::block [$gate getMaster] "[$gate getName]_region$index"]
    foreach iterm [$gate getITerms] {
      set input [$iterm getNet]
      if {$input eq "NULL" || [$iterm isOutputSignal]} continue
      [$copy findITerm [[$iterm getMTerm] getName]] connect $input
    }
    set output [odb::dbNet_create $::block "[$gate getName]_region${index}_clock"]
    [$copy findITerm GCLK] connect $output
    foreach member $part {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $output
    }
    $copy setLocation {*}[$gate getLocation]
    $copy setPlacementStatus PLACED
  }
  puts "clock gates: [$gate getName] split into [llength $parts] regions"
  return [expr {[llength $parts] - 1}]
}
if {$::env(CLOCK_REGION_SPAN) > 0} {
  set copies 0
  # With CLOCK_REGION_GROUPS = 1 the group gates are copied by region first, each copy on the same
  # unit gate's net, so that the unit gate's regions then take the group copies that lie in them
  if {$::env(CLOCK_REGION_GROUPS)} {
    foreach inst [$block getInsts] {
      if {![is_gate $inst]} continue
      set driver [driver_of [[$inst findITerm CLK] getNet]]
      if {$driver eq "NULL" || ![is_gate [$driver getInst]]} continue
      if {[llength [registers_below [gate_output $inst]]] == 0} continue
      incr copies [split_gate $inst]
    }
  }
  foreach inst [$block getInsts] {
    if {![is_gate $inst]} continue
    set driver [driver_of [[$inst findITerm CLK] getNet]]
    if {$driver ne "NULL" && [is_gate [$driver getInst]]} continue
    if {[llength [registers_below [gate_output $inst]]] == 0} continue
    incr copies [split_gate $inst]
  }
  puts "clock gates: $copies regional copies"
}

# Gates by depth: a gate fed by another gate is a group gate
set gates [lmap inst [$block getInsts] { if {![is_gate $inst]} continue; set inst }]
set group_gates {}
set unit_gates {}
foreach gate $gates {
  set driver [driver_of [[$gate findITerm CLK] getNet]]
  if {$driver ne "NULL" && [is_gate [$driver getInst]]} {
    lappend group_gates $gate
  } else {
    lappend unit_gates $gate
  }
}
puts "clock gates: [llength $unit_gates] on the clock pins, [llength $group_gates] behind them"

# Each gate at the centroid of its loads, group gates first, since unit gates count them among their loads
proc place_at_loads {gate} {
  set points [lmap iterm [loads_of [gate_output $gate]] { list $iterm {*}[position $iterm] }]
  lassign [centroid $points] x y
  $gate setLocation [expr {round($x)}] [expr {round($y)}]
  $gate setPlacementStatus PLACED
}
foreach gate [concat $group_gates $unit_gates] {
  place_at_loads $gate
}
detailed_placement

# Trees under the gates
# A gate's output drives one buffer beside it, which drives the branch level, since the gate cell is
# weak. The registers of a gate come first; its group gates then hang where their own registers land
# with the rest.
proc gate_tree {gate} {
  set net [gate_output $gate]
  set loads [loads_of $net]
  set registers [lmap iterm $loads { if {[is_gate [$iterm getInst]] || [[[$iterm getInst] getMaster] isBlock]} continue; set iterm }]
  set inner [lmap iterm $loads { if {![is_gate [$iterm getInst]]} continue; set iterm }]
  lassign [position [$gate findITerm GCLK]] x y
  # an SRAM's clock pin is too heavy for the gate cell: one leaf buffer drives it
  if {![llength $registers]} {
    foreach iterm $loads { $iterm disconnect }
    set output [tree_buffer $::leaf_buffer $net $x $y leaf]
    foreach iterm $loads { $iterm connect $output }
    return
  }
  foreach iterm $loads { $iterm disconnect }
  # A gate with a few leaves and no gates behind it drives the leaves itself, as a stronger cell
  if {![llength $inner] && [llength $registers] <= $::env(CLOCK_GATE_LEAVES) * $::leaf_size} {
    $gate swapMaster [master $::env(CLOCK_GATE_CELL)]
    set levels [build_levels $net $registers $::env(CLOCK_GATE_LEAVES) [leaf_level]]
    puts [format "gate %-50s %5d registers, %d levels, driven by the gate" [$gate getName] [llength $registers] $levels]
    return
  }
  set root [tree_buffer $::env(CLOCK_GATE_BUFFER) $net $x $y gate]
  set levels [build_levels $root $registers $::branch_size [leaf_level]]
  foreach iterm $inner { $iterm connect $root }
  update

  # Stages between the root and the registers' levels until the deepest group gate, on the root, lands
  # no later than the registers
  set stages 0
  while {[llength $inner]} {
    set target [mean [lmap iterm $registers { arrival $iterm }]]
    set landing [tcl::mathfunc::max {*}[lmap pin $inner { expr {[arrival $pin] + [depth $pin]} }]]
    if {$landing - $target <= $::pad_step / 2} break
    set tops [lmap iterm [loads_of $root] { if {[is_gate [$iterm getInst]]} continue; set iterm }]
    foreach iterm $tops { $iterm disconnect }
    lassign [centroid [lmap iterm $tops { list $iterm {*}[position $iterm] }]] sx sy
    set stage [tree_buffer $::env(CLOCK_GATE_BUFFER) $root $sx $sy gate]
    foreach iterm $tops { $iterm connect $stage }
    update
    incr stages
    if {$stages > 4} {
      error "clock tree: group gates under [$gate getName] land too late"
    }
  }
  set target [mean [lmap iterm $registers { arrival $iterm }]]
  set pads 0
  foreach pin $inner {
    incr pads [hang $pin $root $target gate]
  }
  puts [format "gate %-50s %5d registers, %d levels, %d group gates, %d stages, %d pads" [$gate getName] [llength $registers] $levels [llength $inner] $stages $pads]
}
# Subtrees below the clock pin's own loads. With CLOCK_SUBTREES = builder, the tree builder builds the
# whole clock, which balances the nested gates at the registers, and everything above the unit gates,
# SRAM gates and synchronizers is taken off again: the trunk, the root and the taps below replace it.
if {$::env(CLOCK_SUBTREES) eq "levels"} {
  foreach gate $group_gates { gate_tree $gate }
  update
  foreach gate $unit_gates { gate_tree $gate }
  update
} else {
  clock_tree_synthesis -root_buf $::env(CLOCK_GATE_BUFFER) -buf_list $::env(CLOCK_BUILDER_BUFFERS) \
    -max_skew $::env(CLOCK_BUILDER_SKEW) -distance_between_buffers $::env(CLOCK_BUILDER_DISTANCE) \
    {*}$::env(CLOCK_BUILDER_OPTIONS)
  foreach port {clk apb_clk} {
    set port_net [[$block findBTerm $port] getNet]
    set top_loads {}
    set doomed {}
    set queue [list $port_net]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
          lappend queue [[$inst findITerm Y] getNet]
          lappend doomed $inst
        } else {
          lappend top_loads $iterm
        }
      }
    }
    foreach iterm $top_loads { $iterm disconnect }
    foreach inst $doomed {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
    foreach iterm $top_loads { $iterm connect $port_net }
    puts "tree builder's subtrees kept below [llength $top_loads] loads of $port; [llength $doomed] buffers above them taken off"
  }
  set_propagated_clock [all_clocks]
  update
}

# Trunk from the pin to a root at the centroid of the clock's registers, on the upper layers with
# repeaters every CLOCK_TRUNK_PITCH, then a branch level over the top loads
proc trunk {port} {
  set bterm [$::block findBTerm $port]
  set net [$bterm getNet]
  lassign [$bterm getFirstPinLocation] found px py
  set registers [registers_below_port $net]
  lassign [centroid [lmap iterm $registers { list $iterm {*}[position $iterm] }]] cx cy
  set loads [loads_of $net]
  foreach iterm $loads { $iterm disconnect }
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_net_routing -layers $::env(CLOCK_TRUNK_LAYERS) [get_nets [$net getName]]
  # up or down the pin's edge first, then across, so that the trunk passes the deep units west of the root
  set dy [expr {abs($cy - $py)}]
  set span [expr {$dy + abs($cx - $px)}]
  set count [expr {int(ceil($span / double([dbu $::env(CLOCK_TRUNK_PITCH)])))}]
  set trunk_nets {}
  # repeaters at even steps from the pin, the last at the root
  for {set k 1} {$k <= max(1, $count)} {incr k} {
    set along [expr {$span * $k / double(max(1, $count))}]
    if {$along <= $dy} {
      set x $px
      set y [expr {$py + $along * ($cy >= $py ? 1 : -1)}]
    } else {
      set x [expr {$px + ($along - $dy) * ($cx >= $px ? 1 : -1)}]
      set y $cy
    }
    set last [expr {$k == max(1, $count)}]
    set buffer [expr {$last ? $::env(CLOCK_ROOT_BUFFER) : $::env(CLOCK_TRUNK_BUFFER)}]
    set kind [expr {$last ? "root" : "trunk"}]
    lappend trunk_nets $net
    set net [tree_buffer $buffer $net $x $y $kind]
  }
  foreach iterm $loads { $iterm connect $net }
  puts [format "trunk of %s: %d repeaters over %.1f um to the root at (%.1f, %.1f)" $port $count \
    [expr {$span / double($::dbu)}] [expr {$cx / double($::dbu)}] [expr {$cy / double($::dbu)}]]
  return [list $net [lrange $trunk_nets 1 end]]
}
proc registers_below_port {net} {
  set found {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      set found [concat $found [registers_below [gate_output $inst]]]
    } elseif {![[$inst getMaster] isBlock]} {
      lappend found $iterm
    }
  }
  return $found
}

# Top of a clock: the root drives a branch level over its loads. Clock pins of gates then hang where
# their registers land at the common target, which the deepest sets; registers straight on the clock
# and the SRAM gates (SRAM_CLOCK_LEAD ahead) hang the same way.
# Spine east of the root along its row, a repeater every CLOCK_TRUNK_PITCH up to the last registers,
# since the trunk already runs along that row from the west edge
proc spine {root registers} {
  lassign [position [driver_of $root]] rx ry
  set east [tcl::mathfunc::max {*}[lmap iterm $registers { lindex [position $iterm] 0 }]]
  set pitch [dbu $::env(CLOCK_TRUNK_PITCH)]
  set nets {}
  set net $root
  for {set x [expr {$rx + $pitch}]} {$x < $east} {set x [expr {$x + $pitch}]} {
    set net [tree_buffer $::env(CLOCK_TRUNK_BUFFER) $net $x $ry spine]
    lappend nets $net
  }
  # with CLOCK_SPINE = cross, the spine also runs north and south of the root
  if {$::env(CLOCK_SPINE) eq "cross"} {
    set ys [lmap iterm $registers { lindex [position $iterm] 1 }]
    foreach {limit step} [list [tcl::mathfunc::max {*}$ys] $pitch [tcl::mathfunc::min {*}$ys] [expr {-$pitch}]] {
      set net $root
      for {set y [expr {$ry + $step}]} {($step > 0 && $y < $limit) || ($step < 0 && $y > $limit)} {set y [expr {$y + $step}]} {
        set net [tree_buffer $::env(CLOCK_TRUNK_BUFFER) $net $rx $y spine]
        lappend nets $net
      }
    }
  }
  puts "spine of the root: [llength $nets] repeaters"
  return $nets
}

proc top_tree {port} {
  set registers_all [registers_below_port [[$::block findBTerm $port] getNet]]
  lassign [trunk $port] root trunk_nets
  set ::clock_root $root
  set loads [loads_of $root]
  set gate_pins [lmap iterm $loads { if {![is_gate [$iterm getInst]]} continue; set iterm }]
  set registers [lmap iterm $loads { if {[is_gate [$iterm getInst]]} continue; set iterm }]
  foreach iterm $loads { $iterm disconnect }
  # branch buffers over every top load
  set all [concat $gate_pins $registers]
  foreach iterm $all { $iterm connect $root }
  build_levels $root $all $::env(CLOCK_ROOT_FANOUT) [list $::env(CLOCK_TOP_SIZE) $::env(CLOCK_TOP_SPAN) $::branch_buffer top]
  update
  # The target: the earliest landing of the deepest gate's registers, with the gate on the nearest
  # trunk tap or the root. Each gate is tried there, and the latest landing sets the target.
  set early [concat $trunk_nets [list $root] [spine $root $registers_all]]
  set target 0
  foreach pin $gate_pins {
    set home [$pin getNet]
    lassign [position $pin] px py
    set nearest ""
    foreach tap $early {
      lassign [position [driver_of $tap]] tx ty
      set distance [expr {abs($tx - $px) + abs($ty - $py)}]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list $tap $distance]
      }
    }
    set on_branch [expr {[arrival $pin] + [depth $pin]}]
    $pin disconnect
    $pin connect [lindex $nearest 0]
    update
    set landing [expr {[arrival $pin] + [depth $pin]}]
    $pin disconnect
    $pin connect $home
    dict set ::early_home $pin [lindex $nearest 0]
    dict set ::branch_landing $pin $on_branch
    if {[sram_gate [$pin getInst]]} continue
    puts [format "earliest landing of %-40s %6.1f ps" [[$pin getInst] getName] $landing]
    set target [expr {max($target, $::env(CLOCK_PADS) eq "below" ? min($landing, $on_branch) : $landing)}]
  }
  update
  set ::early_taps $early
  if {$target == 0} {
    set target [mean [lmap iterm $registers { arrival $iterm }]]
  }
  puts [format "top of %s: register target %.1f ps" $port $target]
  set pads 0
  foreach pin $gate_pins {
    set goal [expr {[sram_gate [$pin getInst]] ? $target - $::lead : $target}]
    if {$::env(CLOCK_PADS) eq "below"} {
      # The gate stays on its branch where that lands it in time, else goes to its early tap, and the
      # rest of the way is padded below the gate, where the clock runs only while the gate is open
      if {[dict get $::branch_landing $pin] > $goal + $::pad_step / 2} {
        $pin disconnect
        $pin connect [dict get $::early_home $pin]
        update
      }
      incr pads [pad_below [$pin getInst] $goal]
    } else {
      incr pads [hang $pin $root $goal top]
    }
    lappend ::top_goals $pin $goal
  }
  foreach pin $registers {
    incr pads [hang_register $pin $root $target]
    lappend ::top_goals $pin $target
  }
  puts [format "top of %s: %d gates, %d registers, target %.1f ps, %d pads" $port [llength $gate_pins] [llength $registers] $target $pads]
  return $trunk_nets
}

# Pads between a gate and everything it drives, until its registers (or its SRAM) land at GOAL
proc pad_below {gate goal} {
  set pin [$gate findITerm CLK]
  set pads 0
  while {[arrival $pin] + [depth $pin] < $goal - $::pad_step / 2} {
    set net [gate_output $gate]
    set loads [loads_of $net]
    foreach iterm $loads { $iterm disconnect }
    lassign [position [$gate findITerm GCLK]] x y
    set output [tree_buffer $::pad_buffer $net $x $y pad]
    foreach iterm $loads { $iterm connect $output }
    update
    incr pads
    if {$pads > $::env(CLOCK_PAD_LIMIT)} {
      error "clock tree: [$gate getName] needs more than $::env(CLOCK_PAD_LIMIT) pads"
    }
  }
  return $pads
}

# A register straight on the clock has no depth of its own
proc hang_register {pin root target} {
  set net [$pin getNet]
  lassign [position $pin] px py
  set pads 0
  while {[arrival $pin] < $target - $::pad_step / 2} {
    set net [$pin getNet]
    $pin disconnect
    $pin connect [tree_buffer $::pad_buffer $net $px $py pad]
    update
    incr pads
    if {$pads > $::env(CLOCK_PAD_LIMIT)} {
      error "clock tree: [[$pin getInst] getName] needs more than $::env(CLOCK_PAD_LIMIT) pads"
    }
  }
  return $pads
}

set trunk_nets [top_tree clk]
# apb_clk has no gates: its root drives the leaves
proc plain_tree {port} {
  lassign [trunk $port] root trunk_nets
  set loads [loads_of $root]
  foreach iterm $loads { $iterm disconnect }
  foreach iterm $loads { $iterm connect $root }
  set levels [build_levels $root $loads $::branch_size [leaf_level]]
  puts "tree of $port: [llength $loads] registers, $levels levels"
  return $trunk_nets
}
set trunk_nets [concat $trunk_nets [plain_tree apb_clk]]

puts "clock nets on $::env(CLOCK_TRUNK_LAYERS) under the wide rule: [llength $::upper_nets]"

# Loads that the later hangs and legalizing moved off their goal get a pad less or a pad more
proc landing {pin} {
  if {[is_gate [$pin getInst]]} {
    return [expr {[arrival $pin] + [depth $pin]}]
  }
  arrival $pin
}
proc retune_below {gate goal} {
  set pin [$gate findITerm CLK]
  set moves 0
  for {set round 0} {$round < 8} {incr round} {
    set error [expr {[landing $pin] - $goal}]
    set net [gate_output $gate]
    set loads [loads_of $net]
    if {$error > $::pad_step * 0.6 && [llength $loads] == 1 && [string match clkbuf_pad_* [[[lindex $loads 0] getInst] getName]]} {
      set pad [[lindex $loads 0] getInst]
      set padded [[$pad findITerm Y] getNet]
      set below [loads_of $padded]
      foreach iterm $below { $iterm disconnect }
      [lindex $loads 0] disconnect
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $padded
      foreach iterm $below { $iterm connect $net }
    } elseif {$error > $::pad_step * 0.6 && [$pin getNet] ne [dict get $::early_home $pin]} {
      $pin disconnect
      $pin connect [dict get $::early_home $pin]
    } elseif {$error < -$::pad_step * 0.6} {
      pad_below $gate $goal
    } else {
      break
    }
    update
    incr moves
  }
  return $moves
}

proc retune {} {
  set moves 0
  foreach {pin goal} $::top_goals {
    if {$::env(CLOCK_PADS) eq "below" && [is_gate [$pin getInst]]} {
      incr moves [retune_below [$pin getInst] $goal]
      continue
    }
    for {set round 0} {$round < 8} {incr round} {
      if {[$pin getNet] eq "NULL" || [driver_of [$pin getNet]] eq "NULL"} break
      set error [expr {[landing $pin] - $goal}]
      set driver [driver_of [$pin getNet]]
      set inst [$driver getInst]
      if {$error > $::pad_step * 0.6 && [string match clkbuf_pad_* [$inst getName]]} {
        set padded [$pin getNet]
        set above [[$inst findITerm A] getNet]
        if {[llength [loads_of $padded]] > 1} break
        $pin disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $padded
        $pin connect $above
      } elseif {$error > $::pad_step * 0.6} {
        # late without a pad to give up: hung again, on an earlier tap
        hang $pin $::clock_root $goal top
        update
        break
      } elseif {$error < -$::pad_step * 0.6} {
        set net [$pin getNet]
        $pin disconnect
        lassign [position $pin] px py
        $pin connect [tree_buffer $::pad_buffer $net $px $py pad]
      } else {
        break
      }
      update
      incr moves
    }
  }
  return $moves
}

global_connect
detailed_placement
update
puts "retune: [retune] changes"
detailed_placement
update
puts "retune: [retune] changes"
detailed_placement
update

# Leaf trim: a clk leaf whose registers land off the mean of all registers takes the leaf size that lands
# them nearest, from CLOCK_LEAF_SIZES
proc leaf_mean {inst} {
  mean [lmap iterm [loads_of [[$inst findITerm Y] getNet]] { arrival $iterm }]
}
proc trim_leaves {} {
  set leaves [lmap inst [$::block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set sinks [loads_of [[$inst findITerm Y] getNet]]
    if {[[[[lindex $sinks 0] getInst] getMaster] isBlock]} continue
    set inst
  }]
  set all [registers_below [[$::block findBTerm clk] getNet]]
  set goal [mean [lmap iterm $all { arrival $iterm }]]
  set swaps 0
  foreach inst $leaves {
    set error [expr {[leaf_mean $inst] - $goal}]
    if {abs($error) <= $::env(CLOCK_TRIM_TOLERANCE)} continue
    set best [list [[$inst getMaster] getName] $error]
    foreach size $::env(CLOCK_LEAF_SIZES) {
      if {$size eq [lindex $best 0] || [[$inst getMaster] getName] eq $size} continue
      $inst swapMaster [master $size]
      update
      set trial [expr {[leaf_mean $inst] - $goal}]
      if {abs($trial) < abs([lindex $best 1]) && [output_slew [[$inst findITerm Y] getNet]] <= $::env(CLOCK_SLEW_TARGET) \
          && [output_slew [[$inst findITerm A] getNet]] <= $::env(CLOCK_SLEW_TARGET)} {
        set best [list $size $trial]
      }
    }
    $inst swapMaster [master [lindex $best 0]]
    incr swaps
  }
  update
  return $swaps
}
if {$::env(CLOCK_LEAF_SIZES) ne ""} {
  puts "leaf trim: [trim_leaves] leaves sized"
  detailed_placement
  update
}

foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

set register_mean [mean [lmap iterm [registers_below [[$block findBTerm clk] getNet]] { arrival $iterm }]]
set leads [open $stage_dir/sram_clocks.txt w]
puts $leads [join {sram arrival_ps lead_ps} \t]
foreach inst $srams {
  set at [arrival [$inst findITerm clk]]
  puts $leads [join [list [$inst getName] [format %.1f $at] [format %.1f [expr {$register_mean - $at}]]] \t]
  puts [format "SRAM clock %-45s %6.1f ps, lead %5.1f ps" [$inst getName] $at [expr {$register_mean - $at}]]
}
close $leads
puts [format "clk registers: mean arrival %.1f ps" $register_mean]

check_placement -verbose
report_clock_latency -digits 1

source flow/save.tcl
