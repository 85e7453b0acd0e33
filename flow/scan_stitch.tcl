# Scan stitch by location: chains of one clock each, scan_in[i] to scan_out[i], and a buffer tree on scan_en
source flow/load.tcl
source flow/timing.tcl

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "scan stitch: no master $name in the libraries"
  }
  return $master
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: the design has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops by clock
set twins [lmap pair $::env(SCAN_TWINS) { lindex [split $pair :] 1 }]
proc is_scan_flop {inst} {
  set master [[$inst getMaster] getName]
  foreach twin $::twins {
    if {[string match "${twin}_*" $master]} {
      return 1
    }
  }
  return 0
}

set domain_of [dict create]
foreach clock [all_clocks] {
  set clock_name [get_property $clock name]
  foreach cell [all_registers -clock $clock_name -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![is_scan_flop $inst]} continue
    dict set sta_cell [$inst getName] $cell
    if {[dict exists $domain_of [$inst getName]]} {
      error "scan stitch: [$inst getName] is clocked by [dict get $domain_of [$inst getName]] and $clock_name"
    }
    dict set domain_of [$inst getName] $clock_name
    dict lappend members $clock_name $inst
  }
}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![dict exists $domain_of [$inst getName]]} {
    error "scan stitch: no clock reaches [$inst getName]"
  }
}

# A register fed from another clock or an asynchronous input is the first stage of a crossing, and must not
# end a chain, since the scan output would then hang on the synchronizer itself.
proc is_crossing {inst} {
  set domain [dict get $::domain_of [$inst getName]]
  set data [lsearch -inline -all -exact -index 1 [lmap pin [get_pins -of_objects [dict get $::sta_cell [$inst getName]]] {
    list $pin [get_property $pin lib_pin_name] }] D]
  foreach start [get_fanin -to [lindex $data 0 0] -startpoints_only -flat] {
    if {[llength [get_ports -quiet [get_full_name $start]]]} {
      if {[get_full_name $start] in $::env(SCAN_ASYNC_INPUTS)} {
        return 1
      }
      continue
    }
    set source [[sta::sta_to_db_inst [get_cells -of_objects $start]] getName]
    if {[dict exists $::domain_of $source] && [dict get $::domain_of $source] ne $domain} {
      return 1
    }
  }
  return 0
}

# Chains per clock, in proportion to its flops, at least one each
set chains_total $::env(SCAN_CHAINS)
set flops_total [dict size $domain_of]
set left $chains_total
set domains [lsort -command {apply {{a b} {expr {[llength [dict get $::members $a]] - [llength [dict get $::members $b]]}}}} [dict keys $members]]
foreach domain $domains {
  set count [llength [dict get $members $domain]]
  if {$domain eq [lindex $domains end]} {
    set share $left
  } else {
    set share [expr {max(1, round(double($chains_total) * $count / $flops_total))}]
  }
  dict set shares $domain $share
  incr left -$share
}
if {$left != 0 || [tcl::mathop::+ {*}[dict values $shares]] != $chains_total} {
  error "scan stitch: $chains_total chains cannot serve [dict size $members] clocks"
}

# Each chain takes a band of rows: east along its lower half, back west along its upper half
set chains {}
foreach domain $domains {
  set placed [lmap inst [dict get $members $domain] { list $inst {*}[centre $inst] }]
  set placed [lsort -integer -index 2 $placed]
  set share [dict get $shares $domain]
  set count [llength $placed]
  for {set band 0} {$band < $share} {incr band} {
    set first [expr {$band * $count / $share}]
    set last [expr {($band + 1) * $count / $share - 1}]
    set group [lrange $placed $first $last]
    set half [expr {[llength $group] / 2}]
    set lower [lsort -integer -index 1 [lrange $group 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $group $half end]]
    set order [lmap entry [concat $lower $upper] { lindex $entry 0 }]
    set mean_y [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 2 }]] / double([llength $group])}]
    lappend chains [list $mean_y $domain $order]
  }
}

# Chain i runs at the height of its pins, which lie on the west edge in index order
set chains [lsort -real -index 0 $chains]

# Chain ends off the synchronizers
set ordered {}
foreach chain $chains {
  lassign $chain mean_y domain order
  set end [expr {[llength $order] - 1}]
  set last $end
  while {$last >= 0 && [is_crossing [lindex $order $last]]} {
    incr last -1
  }
  if {$last < 0} {
    error "scan stitch: a $domain chain holds only crossing registers"
  }
  if {$last != $end} {
    set moved [lindex $order $last]
    set order [linsert [lreplace $order $last $last] end $moved]
    puts "scan stitch: [$moved getName] now ends its $domain chain, in place of a crossing register"
  }
  lappend ordered [list $domain $order]
}

# Stitch: the tie that held SI low goes, each SI takes the QN before it, and the scan_out tie becomes a buffer
set tie [$block findInst scan_si_tie]
set tie_net [$block findNet scan_si_tie]
$tie_net setDoNotTouch 0
$tie setDoNotTouch 0
foreach iterm [$tie_net getITerms] {
  $iterm disconnect
}
odb::dbInst_destroy $tie
odb::dbNet_destroy $tie_net

set stale_nets {}
set report [open $stage_dir/chains.txt w]
puts $report [join {chain clock flops inversions first last} \t]
set buffer_master [find_master $::env(SCAN_OUT_BUFFER)]
set index 0
foreach chain $ordered {
  lassign $chain domain order
  set previous [port_net $block "scan_in\[$index\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$qn getNet]
  }

  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$out_port eq "NULL"} {
    error "scan stitch: the design has no port scan_out\[$index\]"
  }
  if {[$out_port getNet] ne "NULL"} {
    lappend stale_nets [$out_port getNet]
    $out_port disconnect
  }
  set out_net [odb::dbNet_create $block "scan_out_$index"]
  $out_port connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [centre [lindex $order end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts $report [join [list $index $domain [llength $order] [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]] \t]
  puts "scan stitch: chain $index, $domain, [llength $order] flops"
  incr index
}
close $report

# The ties that held the scan outputs low go with their nets
foreach net [lsort -unique $stale_nets] {
  if {[llength [$net getBTerms]] > 0} continue
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$driver getITerms] {
      if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $driver
    }
  }
  odb::dbNet_destroy $net
}

# scan_en tree: loads split by place into groups of at most the fanout, a buffer at each group's centre,
# level by level, until the port drives few enough
set fanout $::env(SCAN_EN_FANOUT)
set scan_en [port_net $block scan_en]
$scan_en setDoNotTouch 0
proc split_by_place {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $fanout] [split_by_place [lrange $sorted $half end] $fanout]
}

set loads {}
foreach iterm [$scan_en getITerms] {
  lappend loads [list $iterm {*}[centre [$iterm getInst]]]
}
set tree_master [find_master $::env(SCAN_EN_BUFFER)]
set level 0
set buffers 0
while {[llength $loads] > $fanout} {
  set next {}
  foreach group [split_by_place $loads $fanout] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group]}]
    set name "scan_en_tree_${level}_$buffers"
    set buffer [odb::dbInst_create $block $tree_master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_en
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr buffers
  }
  set loads $next
  incr level
}
puts "scan stitch: scan_en tree of $buffers buffers in $level levels"
global_connect

source flow/save.tcl
