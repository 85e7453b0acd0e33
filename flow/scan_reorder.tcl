# Scan chains stitched anew on the built tree: each link stays in one clock leaf or runs into a flop
# clocked no later, and every chain keeps its ports, clock and length from the scan stitch
read_db $::env(PREV_DB)
foreach lib $::env(FAST_LIBS) {
  read_liberty $lib
}
set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

# Hold on the links is checked at FF, so the flops' clock arrivals are read there
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc port_place {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan reorder: the design has no port $name"
  }
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops, their clocks, leaves and arrivals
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
    if {[dict exists $domain_of $inst]} {
      error "scan reorder: [$inst getName] is clocked by [dict get $domain_of $inst] and $clock_name"
    }
    dict set domain_of $inst $clock_name
    dict set sta_cell $inst $cell
  }
}

foreach inst [dict keys $domain_of] {
  set clock_pin [get_pins -of_objects [dict get $sta_cell $inst] -filter "lib_pin_name == CLK"]
  set late [get_property $clock_pin arrival_max_rise]
  set early [get_property $clock_pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e20 || abs($early) > 1e20} {
    error "scan reorder: no clock arrival at [$inst getName]"
  }
  dict set arrival $inst [expr {($late + $early) / 2.0}]
  dict set leaf_of $inst [[[$inst findITerm CLK] getNet] getName]
  dict set place $inst [centre $inst]
}

# Chains as the scan stitch left them
# Repairs may have put buffers or inverter pairs on a link, so each SI is traced back through them
# to the QN or port that drives it.
proc repeater_kind {inst} {
  set cell [get_cells [$inst getName]]
  if {[get_property $cell is_buffer]} {
    return buffer
  }
  if {[get_property $cell is_inverter]} {
    return inverter
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc link_source {net} {
  set inversions 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "scan reorder: net [$net getName] on a scan link has no driver"
    }
    set inst [$driver getInst]
    if {[dict exists $::domain_of $inst]} {
      if {[[$driver getMTerm] getName] ne "QN"} {
        error "scan reorder: a scan link starts at [$inst getName]/[[$driver getMTerm] getName]"
      }
      return [list $inst $inversions]
    }
    switch [repeater_kind $inst] {
      buffer {}
      inverter { incr inversions }
      default { error "scan reorder: a scan link passes through [$inst getName] ([[$inst getMaster] getName])" }
    }
    set net [[$inst findITerm A] getNet]
  }
}

set next_of {}
set odd_links 0
foreach inst [dict keys $domain_of] {
  lassign [link_source [[$inst findITerm SI] getNet]] source inversions
  if {[dict exists $next_of $source]} {
    error "scan reorder: [expr {[string match scan_in* $source] ? $source : [$source getName]}] feeds two scan inputs"
  }
  dict set next_of $source $inst
  if {$inversions % 2} {
    incr odd_links
  }
}
if {$odd_links} {
  error "scan reorder: $odd_links links pass an odd number of inverters"
}

set chain_count $::env(SCAN_CHAINS)
set chained {}
for {set index 0} {$index < $chain_count} {incr index} {
  set flops {}
  set source "scan_in\[$index\]"
  while {[dict exists $next_of $source]} {
    set inst [dict get $next_of $source]
    if {[dict exists $chained $inst]} {
      error "scan reorder: [$inst getName] lies on chains [dict get $chained $inst] and $index"
    }
    dict set chained $inst $index
    lappend flops $inst
    set source $inst
  }
  if {![llength $flops]} {
    error "scan reorder: chain $index holds no flop"
  }
  set buffer [$block findInst "scan_out_buffer_$index"]
  if {$buffer eq "NULL" || [lindex [link_source [[$buffer findITerm A] getNet]] 0] ne [lindex $flops end]} {
    error "scan reorder: chain $index does not end on scan_out_buffer_$index"
  }
  set clocks [lsort -unique [lmap inst $flops { dict get $domain_of $inst }]]
  if {[llength $clocks] != 1} {
    error "scan reorder: chain $index runs on [join $clocks {, }]"
  }
  dict set old_chains $index $flops
  dict set chain_clock $index [lindex $clocks 0]
  dict set chain_length $index [llength $flops]
  dict lappend domain_chains [lindex $clocks 0] $index
}
if {[dict size $chained] != [dict size $domain_of]} {
  error "scan reorder: the chains hold [dict size $chained] of [dict size $domain_of] scan flops"
}

# A register fed from another clock or an asynchronous input is the first stage of a crossing, and must not
# end a chain, since the scan output would then hang on the synchronizer itself.
proc is_crossing {inst} {
  set domain [dict get $::domain_of $inst]
  set data [get_pins -of_objects [dict get $::sta_cell $inst] -filter "lib_pin_name == D"]
  foreach start [get_fanin -to $data -startpoints_only -flat] {
    if {[llength [get_ports -quiet [get_full_name $start]]]} {
      if {[get_full_name $start] in $::env(SCAN_ASYNC_INPUTS)} {
        return 1
      }
      continue
    }
    set source [sta::sta_to_db_inst [get_cells -of_objects $start]]
    if {[dict exists $::domain_of $source] && [dict get $::domain_of $source] ne $domain} {
      return 1
    }
  }
  return 0
}

# Segments: the flops of one leaf within one chain, with their arrival range and centre
proc segment {leaf flops} {
  set times [lmap inst $flops { dict get $::arrival $inst }]
  set x [expr {[tcl::mathop::+ {*}[lmap inst $flops { lindex [dict get $::place $inst] 0 }]] / [llength $flops]}]
  set y [expr {[tcl::mathop::+ {*}[lmap inst $flops { lindex [dict get $::place $inst] 1 }]] / [llength $flops]}]
  dict create leaf $leaf flops $flops early [tcl::mathfunc::min {*}$times] late [tcl::mathfunc::max {*}$times] \
    centre [list $x $y]
}

# B may follow A when A's latest flop is clocked no earlier than B's earliest
proc may_follow {first second} {
  expr {[dict get $first late] >= [dict get $second early]}
}

proc order_valid {segments} {
  for {set k 1} {$k < [llength $segments]} {incr k} {
    if {![may_follow [lindex $segments [expr {$k - 1}]] [lindex $segments $k]]} {
      return 0
    }
  }
  return 1
}

# Order of the segments: nearest next, among those that leave every later segment a valid successor.
# Taking the segment whose latest flop is the latest of all is always allowed, so the walk never sticks.
proc order_segments {segments start end} {
  set left $segments
  set order {}
  set here $start
  while {[llength $left]} {
    set earliest {}
    foreach seg $left {
      lappend earliest [dict get $seg early]
    }
    set ranked [lsort -real -decreasing $earliest]
    set first [lindex $ranked 0]
    set second [expr {[llength $ranked] > 1 ? [lindex $ranked 1] : -1e30}]
    set best -1
    set best_distance 0
    for {set k 0} {$k < [llength $left]} {incr k} {
      set seg [lindex $left $k]
      set bound [expr {[dict get $seg early] == $first ? $second : $first}]
      if {[dict get $seg late] < $bound} continue
      set gap [distance $here [dict get $seg centre]]
      if {$best < 0 || $gap < $best_distance} {
        set best $k
        set best_distance $gap
      }
    }
    set seg [lindex $left $best]
    lappend order $seg
    set here [dict get $seg centre]
    set left [lreplace $left $best $best]
  }

  # Reversals that shorten the route and keep every link valid
  set improved 1
  while {$improved} {
    set improved 0
    set count [llength $order]
    for {set i 0} {$i < $count - 1} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set before [expr {$i == 0 ? $start : [dict get [lindex $order [expr {$i - 1}]] centre]}]
        set after [expr {$j == $count - 1 ? $end : [dict get [lindex $order [expr {$j + 1}]] centre]}]
        set first [dict get [lindex $order $i] centre]
        set last [dict get [lindex $order $j] centre]
        if {[distance $before $last] + [distance $first $after] >= [distance $before $first] + [distance $last $after]} continue
        set trial [concat [lrange $order 0 [expr {$i - 1}]] [lreverse [lrange $order $i $j]] [lrange $order [expr {$j + 1}] end]]
        if {![order_valid [lrange $trial [expr {max(0, $i - 1)}] [expr {$j + 1}]]]} continue
        set order $trial
        set improved 1
      }
    }
  }
  return $order
}

# Flops of a segment from its entry to its exit, nearest next in between
proc walk {flops entry exit} {
  set path [list $entry]
  set left [lsearch -all -inline -not -exact $flops $entry]
  if {$exit ne $entry} {
    set left [lsearch -all -inline -not -exact $left $exit]
  }
  set here [dict get $::place $entry]
  while {[llength $left]} {
    set best 0
    set best_distance [distance $here [dict get $::place [lindex $left 0]]]
    for {set k 1} {$k < [llength $left]} {incr k} {
      set gap [distance $here [dict get $::place [lindex $left $k]]]
      if {$gap < $best_distance} {
        set best $k
        set best_distance $gap
      }
    }
    set inst [lindex $left $best]
    lappend path $inst
    set here [dict get $::place $inst]
    set left [lreplace $left $best $best]
  }
  if {$exit ne $entry} {
    lappend path $exit
  }
  return $path
}

# The latest flop of a segment is kept back from its entry, so that it can always be its exit
proc latest {flops} {
  set best [lindex $flops 0]
  foreach inst $flops {
    if {[dict get $::arrival $inst] > [dict get $::arrival $best]} {
      set best $inst
    }
  }
  return $best
}

proc entries {flops} {
  if {[llength $flops] == 1} {
    return $flops
  }
  lsearch -all -inline -not -exact $flops [latest $flops]
}

# Link between two segments: the nearest pair from a flop of the first to a flop of the second
# that is clocked no later
proc link {exits entries} {
  set best {}
  foreach from $exits {
    set from_time [dict get $::arrival $from]
    set from_place [dict get $::place $from]
    foreach to $entries {
      if {[dict get $::arrival $to] > $from_time} continue
      set gap [distance $from_place [dict get $::place $to]]
      if {![llength $best] || $gap < [lindex $best 2]} {
        set best [list $from $to $gap]
      }
    }
  }
  return $best
}

proc nearest_to {flops point} {
  set best [lindex $flops 0]
  foreach inst $flops {
    if {[distance [dict get $::place $inst] $point] < [distance [dict get $::place $best] $point]} {
      set best $inst
    }
  }
  return $best
}

# New order of every chain
# Each clock's leaves are taken latest first and shared out to its chains in their lengths, so that
# a chain holds leaves of about one arrival and can go where its leaves lie.
set new_chains {}
dict for {domain indices} $domain_chains {
  set leaves {}
  dict for {inst clock} $domain_of {
    if {$clock ne $domain} continue
    dict lappend leaves [dict get $leaf_of $inst] $inst
  }
  set ranked {}
  dict for {leaf flops} $leaves {
    set times [lmap inst $flops { dict get $arrival $inst }]
    lappend ranked [list $leaf [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lsort -command {apply {{a b} {
      expr {[lindex [dict get $::place $a] 0] - [lindex [dict get $::place $b] 0]}
    }}} $flops]]
  }
  set queue {}
  foreach entry [lsort -real -decreasing -index 1 $ranked] {
    lassign $entry leaf mean flops
    foreach inst $flops {
      lappend queue [list $leaf $inst]
    }
  }

  set taken 0
  foreach index $indices {
    set length [dict get $chain_length $index]
    set members [lrange $queue $taken [expr {$taken + $length - 1}]]
    incr taken $length
    set by_leaf {}
    foreach member $members {
      dict lappend by_leaf {*}$member
    }
    set segments [lmap {leaf flops} $by_leaf { segment $leaf $flops }]

    set start [port_place "scan_in\[$index\]"]
    set end [port_place "scan_out\[$index\]"]
    set ::chain_end $end
    set segments [order_segments $segments $start $end]

    # Entry and exit of each segment, then the walk inside it
    set count [llength $segments]
    set entry [nearest_to [entries [dict get [lindex $segments 0] flops]] $start]
    set order {}
    for {set k 0} {$k < $count} {incr k} {
      set flops [dict get [lindex $segments $k] flops]
      set exits [expr {[llength $flops] == 1 ? $flops : [lsearch -all -inline -not -exact $flops $entry]}]
      if {$k < $count - 1} {
        lassign [link $exits [entries [dict get [lindex $segments [expr {$k + 1}]] flops]]] exit next
        if {$exit eq ""} {
          error "scan reorder: chain $index has no valid link after leaf [dict get [lindex $segments $k] leaf]"
        }
      } else {
        set exit ""
        foreach inst [lsort -command {apply {{a b} {
          expr {[distance [dict get $::place $a] $::chain_end] - [distance [dict get $::place $b] $::chain_end]}
        }}} [concat $exits]] {
          if {![is_crossing $inst]} {
            set exit $inst
            break
          }
        }
        set next ""
      }
      if {$exit eq ""} break
      set order [concat $order [walk $flops $entry $exit]]
      set entry $next
    }

    # Chain end off the synchronizers: when the last segment has no other flop to end on, a flop
    # clocked no later is taken from inside an earlier segment and put last
    if {[llength $order] < $length} {
      set last_flops [dict get [lindex $segments end] flops]
      set order [concat $order [walk $last_flops $entry [lindex $last_flops 0]]]
      set last_time [dict get $arrival [lindex $order end]]
      set moved ""
      for {set k 1} {$k < [llength $order] - 1 && $moved eq ""} {incr k} {
        set inst [lindex $order $k]
        set around [list [lindex $order [expr {$k - 1}]] [lindex $order [expr {$k + 1}]]]
        if {[lsearch -exact [lmap other $around { expr {[dict get $leaf_of $other] eq [dict get $leaf_of $inst]} }] 0] >= 0} continue
        if {[dict get $arrival $inst] > $last_time || [is_crossing $inst]} continue
        set moved $inst
        set order [concat [lreplace $order $k $k] [list $inst]]
      }
      if {$moved eq ""} {
        error "scan reorder: chain $index can end on no flop but a synchronizer"
      }
      puts "scan reorder: [$moved getName] now ends chain $index, in place of a crossing register"
    }
    dict set new_chains $index $order
  }
}

# Links of a chain: wire between the flops' centres, links that change leaf, and the least arrival
# step over such a link, which is negative where a link runs into a later flop
proc link_figures {index flops} {
  set here [port_place "scan_in\[$index\]"]
  set length 0
  set changes 0
  set step ""
  set previous ""
  foreach inst $flops {
    incr length [distance $here [dict get $::place $inst]]
    set here [dict get $::place $inst]
    if {$previous ne "" && [dict get $::leaf_of $previous] ne [dict get $::leaf_of $inst]} {
      incr changes
      set gap [expr {[dict get $::arrival $previous] - [dict get $::arrival $inst]}]
      if {$step eq "" || $gap < $step} {
        set step $gap
      }
    }
    set previous $inst
  }
  incr length [distance $here [port_place "scan_out\[$index\]"]]
  list [expr {$length / double([$::block getDbUnitsPerMicron])}] $changes [expr {$step eq "" ? 0.0 : $step}]
}

# Stitch: every SI leaves its old link and takes the QN before it in the new order
set old_nets {}
foreach inst [dict keys $chained] {
  set si [$inst findITerm SI]
  lappend old_nets [$si getNet]
  $si disconnect
}
for {set index 0} {$index < $chain_count} {incr index} {
  set buffer [$block findInst "scan_out_buffer_$index"]
  if {$buffer eq "NULL"} {
    error "scan reorder: no scan_out_buffer_$index"
  }
  lappend old_nets [[$buffer findITerm A] getNet]
  [$buffer findITerm A] disconnect
}

dict for {index order} $new_chains {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$qn getNet]
  }
  set buffer [$block findInst "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  lassign [centre [lindex $order end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Buffers and inverters that served only an old link go, with their nets
set removed 0
foreach net [lsort -unique $old_nets] {
  while {1} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq "NULL"} break
    set inst [$driver getInst]
    if {[repeater_kind $inst] eq "" || [dict exists $domain_of $inst]} break
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$above eq "NULL"} break
    set net $above
  }
}
puts "scan reorder: $removed buffers and inverters of old links removed"

# Chain table and figures
set table [open $stage_dir/chains.txt w]
puts $table [join {chain clock flops inversions first last} \t]
set figures [open $stage_dir/links.txt w]
puts $figures [join {chain clock flops wire_before_um wire_after_um leaf_changes_before leaf_changes_after least_step_before_ps least_step_after_ps} \t]
set totals {0 0 0 0}
dict for {index order} [lsort -integer -stride 2 -index 0 $new_chains] {
  set clock [dict get $chain_clock $index]
  if {[llength $order] != [dict get $chain_length $index]} {
    error "scan reorder: chain $index has [llength $order] flops, [dict get $chain_length $index] before"
  }
  puts $table [join [list $index $clock [llength $order] [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]] \t]
  lassign [link_figures $index [dict get $old_chains $index]] wire_before changes_before step_before
  lassign [link_figures $index $order] wire_after changes_after step_after
  if {$step_after < 0} {
    error "scan reorder: chain $index has a link into a flop clocked [format %.2f [expr {-$step_after}]] ps later"
  }
  puts $figures [join [list $index $clock [llength $order] [format %.1f $wire_before] [format %.1f $wire_after] \
    $changes_before $changes_after [format %.2f $step_before] [format %.2f $step_after]] \t]
  puts [format "scan reorder: chain %2d, %-7s %5d flops, wire %7.1f um (was %7.1f), %3d leaf changes (was %4d)" \
    $index $clock [llength $order] $wire_after $wire_before $changes_after $changes_before]
  set totals [list [expr {[lindex $totals 0] + $wire_before}] [expr {[lindex $totals 1] + $wire_after}] \
    [expr {[lindex $totals 2] + $changes_before}] [expr {[lindex $totals 3] + $changes_after}]]
}
close $table
close $figures
lassign $totals wire_before wire_after changes_before changes_after
puts [format "scan reorder: all chains, wire %.1f um (was %.1f), %d leaf changes (was %d)" $wire_after $wire_before $changes_after $changes_before]

detailed_placement
check_placement -verbose

source flow/save.tcl
