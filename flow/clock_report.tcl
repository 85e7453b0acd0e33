# Clock tree of a layout in one mode at one corner, on the final parasitics or an estimate
read_db $::env(STAGE_DB)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}

set report_file $::env(REPORT)
file delete $report_file

# Clock-path slew limits
# The SDC's calls are noted on their way to the timer, because such a limit cannot be read back
# once it is set.
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  sdc_set_max_transition {*}$args
  if {"-clock_path" ni $args} return
  lassign [lsearch -all -inline -not -glob $args -*] limit objects
  foreach object $objects {
    dict lappend ::clock_path_limits [get_name $object] $limit
  }
}

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
if {$::env(PARASITICS) in {placement global_route}} {
  source $::env(RC_TCL)
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics [dict get {placement -placement global_route -global_routing} $::env(PARASITICS)]
} else {
  read_spef $::env(PARASITICS)
}

proc mid_arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

proc stats {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [llength $values] [lindex $values 0] $mean [lindex $values end]
}

proc extreme {pins key compare} {
  set best [lindex $pins 0]
  foreach pin $pins {
    if {[::tcl::mathop::$compare [dict get $key $pin] [dict get $key $best]]} {
      set best $pin
    }
  }
  return $best
}

proc ps {value} {
  format %.1f $value
}

# Registers on port paths
set port_cells {}
set inputs [lmap port [all_inputs -no_clocks] { get_full_name $port }]
foreach end [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set cell [get_cells -quiet -of_objects [get_property $end endpoint]]
  if {[llength $cell] && [get_property $cell is_sequential]} {
    dict set port_cells [get_full_name $cell] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  set cell [get_cells -quiet -of_objects $pin]
  if {[llength $cell]} {
    dict set port_cells [get_full_name $cell] 1
  }
}

# Sinks of each clock
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
  set kind [expr {[dict exists $port_cells [get_full_name $cell]] ? "port_registers" : "registers"}]
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [get_name $clock] $kind $pin
  }
}
foreach {filter kind} {is_clock_gate gates is_memory sram} {
  foreach pin [get_pins -of_objects [get_cells -filter $filter] -filter "direction == input"] {
    if {![sta::is_clock $pin]} continue
    foreach clock [get_property $pin clocks] {
      dict lappend sinks [get_name $clock] $kind $pin
    }
  }
}

# Worst slew on the clock paths
set worst_slew {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    dict set worst_slew [get_name $clock] [list [get_property $port slew_max] [get_full_name $port]]
  }
}
foreach net [sta::find_all_clk_nets] {
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      if {![dict exists $worst_slew $name] || $slew > [lindex [dict get $worst_slew $name] 0]} {
        dict set worst_slew $name [list $slew "[get_full_name $pin] on net [get_full_name $net]"]
      }
    }
  }
}

# Arrivals by kind of sink
set out [open $report_file.part w]
puts $out "mode [file rootname [file tail $::env(MODE_SDC)]], corner $::env(CORNER), parasitics $::env(PARASITICS)"
puts $out ""
puts $out [join {clock sinks count min_ps mean_ps max_ps spread_ps} \t]
set figures {}
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  set arrival {}
  set slew {}
  set groups {}
  set means {}
  foreach {kind pin} [dict get $sinks $clock] {
    dict set arrival $pin [mid_arrival $pin]
    dict set slew $pin [get_property $pin slew_max]
    dict lappend groups $kind $pin
  }
  dict for {kind pins} $groups {
    if {$kind in {registers port_registers}} {
      dict lappend groups flops {*}$pins
    }
  }
  foreach kind {flops port_registers gates sram} {
    if {![dict exists $groups $kind]} continue
    lassign [stats [lmap pin [dict get $groups $kind] { dict get $arrival $pin }]] count low mean high
    dict set means $kind $mean
    puts $out [join [list $clock $kind $count [ps $low] [ps $mean] [ps $high] [ps [expr {$high - $low}]]] \t]
  }

  set flops [dict get $groups flops]
  set mean [dict get $means flops]
  set early [extreme $flops $arrival <]
  set late [extreme $flops $arrival >]
  lappend figures $clock period [ps [get_property [get_clocks $clock] period]] -
  lappend figures $clock register_skew [ps [expr {[dict get $arrival $late] - [dict get $arrival $early]}]] \
    "[get_full_name $early] to [get_full_name $late]"

  foreach side {setup hold} {
    with_output_to_variable text { report_clock_skew -$side -clock $clock -digits 1 }
    if {[regexp "(-?\[0-9.\]+) $side skew" $text -> skew]} {
      lappend figures $clock clock_skew_$side $skew -
    } elseif {[string trim $text] eq ""} {
      lappend figures $clock clock_skew_$side none -
    } else {
      error "report_clock_skew -$side of $clock: no figure in\n$text"
    }
  }

  if {[dict exists $groups port_registers]} {
    set offset {}
    foreach pin [dict get $groups port_registers] {
      dict set offset $pin [expr {abs([dict get $arrival $pin] - $mean)}]
    }
    set far [extreme [dict keys $offset] $offset >]
    lappend figures $clock port_register_offset [ps [dict get $offset $far]] [get_full_name $far]
  }

  if {[dict exists $groups sram]} {
    set srams [dict get $groups sram]
    set first [extreme $srams $arrival <]
    set last [extreme $srams $arrival >]
    lappend figures $clock sram_offset_min [ps [expr {[dict get $arrival $first] - $mean}]] [get_full_name $first]
    lappend figures $clock sram_offset_max [ps [expr {[dict get $arrival $last] - $mean}]] [get_full_name $last]
  }

  set slowest [extreme [dict keys $slew] $slew >]
  lappend figures $clock sink_slew [ps [dict get $slew $slowest]] [get_full_name $slowest]
  lassign [dict get $worst_slew $clock] value where
  lappend figures $clock clock_path_slew [ps $value] $where

  if {[dict exists $clock_path_limits $clock]} {
    lappend figures $clock clock_path_slew_limit [ps [tcl::mathfunc::min {*}[dict get $clock_path_limits $clock]]] -
  } else {
    lappend figures $clock clock_path_slew_limit none -
  }
}

# Figures of each clock
puts $out ""
puts $out [join {clock figure value_ps where} \t]
foreach {clock figure value where} $figures {
  puts $out [join [list $clock $figure $value $where] \t]
}
close $out
file rename -force $report_file.part $report_file
