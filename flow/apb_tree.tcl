# apb_clk tree of two levels, in place of the tree builder's. The register file's 97 registers stand in
# two columns along the west edge; the builder gave them four levels of buffers (a root, two levels of
# one and two buffers, nine leaves), about 100 ps at SS. Here a root buffer at the registers' centroid,
# fed straight from the pin, drives leaves of up to APB_LEAF_SIZE registers, each at its registers'
# centroid. Sourced by flow/cts.tcl once the builder has built both clocks; procedures driver_of,
# is_tree_buffer and sinks_below come from there.

set apb_port [$block findBTerm apb_clk]
if {$apb_port eq "NULL"} {
  error "apb tree: no port apb_clk"
}
set apb_net [$apb_port getNet]

# The builder's buffers under the pin, and the clock pins they reach
proc tree_cells_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_tree_buffer $inst]} {
      lappend found $inst {*}[tree_cells_below [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}
set apb_sinks [sinks_below $apb_net]
set apb_old [tree_cells_below $apb_net]
foreach iterm $apb_sinks {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    error "apb tree: [[$iterm getInst] getName] is not a register; this tree has leaves only"
  }
}
foreach iterm $apb_sinks {
  $iterm disconnect
}
foreach inst $apb_old {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "apb tree: [llength $apb_old] builder buffers taken off, [llength $apb_sinks] registers"

# Recursive halving along the longer side until a part has at most SIZE members
proc apb_split {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set parts [expr {int(ceil([llength $sorted] / double($size)))}]
  set half [expr {int(round($parts / 2.0 - 0.01) * [llength $sorted] / double($parts))}]
  if {$half < 1} { set half 1 }
  concat [apb_split [lrange $sorted 0 [expr {$half - 1}]] $size] [apb_split [lrange $sorted $half end] $size]
}

proc apb_buffer {master_name input x y name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "apb tree: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  [$inst findITerm A] connect $input
  # A net may not share its instance's name: the netlist readers of sign-off refuse that.
  set net [odb::dbNet_create $::block "${name}_clock"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

set points [lmap iterm $apb_sinks {
  lassign [$iterm getAvgXY] found x y
  list $iterm $x $y
}]
set all_x [lmap point $points { lindex $point 1 }]
set all_y [lmap point $points { lindex $point 2 }]
set root_x [expr {[tcl::mathop::+ {*}$all_x] / double([llength $all_x])}]
set root_y [expr {[tcl::mathop::+ {*}$all_y] / double([llength $all_y])}]
set root_net [apb_buffer $::env(APB_ROOT_BUFFER) $apb_net $root_x $root_y clkbuf_apb_root]
set ::apb_tree_cells [list [$block findInst clkbuf_apb_root]]
set leaf_count 0
foreach part [apb_split $points $::env(APB_LEAF_SIZE)] {
  set xs [lmap point $part { lindex $point 1 }]
  set ys [lmap point $part { lindex $point 2 }]
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set name clkbuf_apb_leaf_[incr leaf_count]
  set leaf_net [apb_buffer $::env(APB_LEAF_BUFFER) $root_net $x $y $name]
  lappend ::apb_tree_cells [$block findInst $name]
  foreach point $part {
    [lindex $point 0] connect $leaf_net
  }
}
puts "apb tree: root $::env(APB_ROOT_BUFFER) at ([format %.1f [expr {$root_x / $dbu}]], [format %.1f [expr {$root_y / $dbu}]]) um, $leaf_count leaves of $::env(APB_LEAF_BUFFER)"
