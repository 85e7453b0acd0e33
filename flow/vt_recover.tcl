# Leakage recovery on the routed layout. SLVT cells off the critical paths take their LVT twin, which
# has the same outline and pins, so that no cell or wire moves. Cells are swapped in batches, those with
# the most setup slack at SS first, and a swap stays only while the cell keeps RECOVER_SETUP_FLOOR ps.
# At the end, every setup endpoint at SS under the floor (or below its own slack before, where that
# was under the floor already) and every hold endpoint at FF under ROUTED_HOLD_MARGIN (or below its
# own slack) gets the swaps near its worst path undone. Clock-tree cells, gates and cells with a pin
# in a clock network keep their flavour, so that a swap only slows data paths. The swaps are timed in
# the functional mode; the shift mode, whose setup slack is some 4 ns, is timed once at the end, and
# the stage fails if its setup falls under the floor or its hold under 0, or if a slew or capacitance
# limit is broken that was not before.
source flow/corners.tcl
read_spef $::env(ROUTED_SPEF)

set floor $::env(RECOVER_SETUP_FLOOR)
set hold_margin $::env(ROUTED_HOLD_MARGIN)
set slvt_suffix _SL
set lvt_suffix _L

proc twin_of {master} {
  set name [$master getName]
  if {![string match "*$::slvt_suffix" $name]} { return NULL }
  set twin [[ord::get_db] findMaster "[string range $name 0 end-[string length $::slvt_suffix]]$::lvt_suffix"]
  if {$twin eq "NULL"} { return NULL }
  if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} { return NULL }
  return $twin
}

# Candidates: SLVT logic with an LVT twin, off the clock network
set candidates {}
set slvt 0
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr counted
  if {![string match "*$slvt_suffix" [$master getName]]} continue
  incr slvt
  if {[$inst isDoNotTouch] || [string match ICG* [$master getName]]} continue
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set on_clock 1 }
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_clock]} { set on_clock 1 }
  }
  if {$on_clock} continue
  set twin [twin_of $master]
  if {$twin eq "NULL"} continue
  lappend candidates [list $inst $master $twin]
}
puts [format "vt recovery: %d cells, %d SLVT (%.1f%%), %d candidates" $counted $slvt [expr {100.0 * $slvt / $counted}] [llength $candidates]]

# Worst setup slack through a cell: the least of its output pins
proc cell_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Endpoints under a bound, with their slack: max paths at SS, min paths at FF
proc endpoints_under {kind bound} {
  set found {}
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max $bound] {
    dict set found [get_full_name [get_property $path endpoint]] [list [get_property $path slack] $path \
      [get_property $path arrival] [get_property $path required] [get_full_name [get_property $path startpoint]]]
  }
  return $found
}

# Cells on a path and the other loads of its nets, whose input capacitance the path's drivers see
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    if {[get_property $pin direction] eq "output"} {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        dict set cells [get_full_name [get_cells -of_objects $load]] 1
      }
    }
  }
  dict keys $cells
}

# Cells that drive the inputs of CELLS, LEVELS deep, with CELLS and their other loads
proc fanin_cells {cells levels} {
  set found {}
  foreach name $cells { dict set found $name 1 }
  set front $cells
  for {set level 0} {$level < $levels} {incr level} {
    set next {}
    foreach name $front {
      foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach other [get_pins -quiet -of_objects $net] {
          set cell [get_full_name [get_cells -of_objects $other]]
          if {[dict exists $found $cell]} continue
          dict set found $cell 1
          if {[get_property $other direction] eq "output"} { lappend next $cell }
        }
      }
    }
    set front $next
  }
  dict keys $found
}

proc leakage {} {
  set total 0.0
  foreach inst [get_cells *] {
    set power [sta::instance_power $inst [sta::find_corner slow]]
    set total [expr {$total + [lindex $power 2]}]
  }
  return $total
}

# Offenders after the swaps: endpoints under their bound that were not there, or got worse
proc offenders {kind bound before} {
  set found {}
  dict for {end entry} [endpoints_under $kind $bound] {
    lassign $entry slack path
    if {[dict exists $before $end] && $slack >= [lindex [dict get $before $end] 0] - 0.05} continue
    set was [expr {[dict exists $before $end] ? [lrange [dict get $before $end] 2 4] : "over"}]
    puts "vt recovery: $kind $end [format %.2f $slack] ps, [lrange $entry 2 4] (was $was)"
    lappend found $path
  }
  return $found
}

proc baseline {} {
  dict create setup [endpoints_under setup $::floor] hold [endpoints_under hold $::hold_margin]
}

set leak_before [leakage]
set base [baseline]
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]

# Candidates by slack, the most first, in batches of RECOVER_BATCH. After each batch, the cells of it
# whose worst slack has fallen under the floor go back, half of them a round, those with the least
# slack before the swap first, until every cell of the batch keeps the floor.
set ranked {}
foreach entry $candidates {
  set slack [cell_slack [lindex $entry 0]]
  if {$slack >= $floor + $::env(RECOVER_MIN_SPARE)} {
    lappend ranked [list $slack {*}$entry]
  }
}
set ranked [lsort -real -decreasing -index 0 $ranked]
puts "vt recovery: [llength $ranked] candidates with at least [expr {$floor + $::env(RECOVER_MIN_SPARE)}] ps of setup slack at SS"
set kept {}
set undone_total 0
set batch_size $::env(RECOVER_BATCH)
for {set first 0} {$first < [llength $ranked]} {incr first $batch_size} {
  set batch [lrange $ranked $first [expr {$first + $batch_size - 1}]]
  foreach entry $batch {
    lassign $entry slack inst master twin
    $inst swapMaster $twin
  }
  for {set round 1} {$round <= 20} {incr round} {
    set back {}
    foreach entry $batch {
      lassign $entry slack inst master twin
      if {[[$inst getMaster] getName] ne [$twin getName]} continue
      set now [cell_slack $inst]
      if {$now < $floor} {
        lappend back $entry
      }
    }
    if {![llength $back]} break
    set back [lsort -real -increasing -index 0 $back]
    set back [lrange $back 0 [expr {max(0, [llength $back] / 2 - 1)}]]
    foreach entry $back {
      lassign $entry slack inst master twin
      $inst swapMaster $master
      incr undone_total
    }
  }
  foreach entry $batch {
    lassign $entry slack inst master twin
    if {[[$inst getMaster] getName] eq [$twin getName]} {
      dict set kept [$inst getName] [lrange $entry 1 end]
    }
  }
}
puts "vt recovery: [dict size $kept] cells to LVT by their own slack, $undone_total swaps undone on the way"

# Side effects: a swap also changes the load and the slew that cells off its paths see. Endpoints that
# fell under their bound get the kept swaps on their paths, their side loads and the fan-in of their
# side inputs undone.
set undone 0
for {set round 1} {$round <= 20} {incr round} {
  set paths [concat [offenders setup $floor [dict get $base setup]] [offenders hold $hold_margin [dict get $base hold]]]
  if {![llength $paths]} break
  set reverted 0
  foreach path $paths {
    set cells [path_cells $path]
    for {set depth 0} {$depth <= 12} {incr depth} {
      if {$depth} {
        set cells [fanin_cells $cells 1]
      }
      set hits [lmap name $cells { if {![dict exists $kept $name]} continue; set name }]
      if {[llength $hits]} break
    }
    foreach name $hits {
      lassign [dict get $kept $name] inst master twin
      $inst swapMaster $master
      dict unset kept $name
      incr reverted
    }
  }
  incr undone $reverted
  puts "vt recovery: side effects, round $round, [llength $paths] endpoints off their bound, $reverted swaps undone"
  if {!$reverted} {
    error "vt recovery: endpoints off their bound with no kept swap near their paths"
  }
}
if {[llength $paths]} {
  error "vt recovery: side effects did not settle in 20 rounds"
}
set swapped_total [dict size $kept]
incr undone_total $undone
set leak_after [leakage]

set slvt_after 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[string match "*$slvt_suffix" [$master getName]]} { incr slvt_after }
}
puts [format "vt recovery: %d cells to LVT, %d swaps undone; SLVT %.1f%% -> %.1f%%; leakage at SS %.3f -> %.3f mW" \
  $swapped_total $undone_total [expr {100.0 * $slvt / $counted}] [expr {100.0 * $slvt_after / $counted}] \
  [expr {$leak_before * 1e3}] [expr {$leak_after * 1e3}]]
proc worst {delay} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    error "vt recovery: no $delay path to time"
  }
  tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}
puts "vt recovery: func worst setup [format %.1f [worst max]] ps, worst hold [format %.1f [worst min]] ps"
set slew_after [sta::max_slew_violation_count]
set cap_after [sta::max_capacitance_violation_count]
puts "vt recovery: max slew violations $slew_before -> $slew_after, max capacitance violations $cap_before -> $cap_after"
if {$slew_after > $slew_before || $cap_after > $cap_before} {
  error "vt recovery: the swaps broke a slew or capacitance limit"
}

# Shift mode: the first named mode takes the place of the functional one
set_mode shift
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set shift_setup [worst max]
set shift_hold [worst min]
puts "vt recovery: shift worst setup [format %.1f $shift_setup] ps, worst hold [format %.1f $shift_hold] ps"
if {$shift_setup < $floor || $shift_hold < 0} {
  error "vt recovery: shift mode off its bounds after the swaps"
}

source flow/save.tcl
