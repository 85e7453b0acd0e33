# Clock and slack report of a stage in one mode at one corner, in a session of its own as sign-off times it
if {[info exists ::env(STAGE_DEF)]} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $::env(STAGE_DEF)
} else {
  read_db $::env(STAGE_DB)
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
set block [ord::get_db_block]
set corner $::env(CORNER)
set report_file $::env(REPORT)

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
switch -glob -- $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_route { estimate_parasitics -global_routing }
  *.spef { read_spef $::env(PARASITICS) }
}

proc mid_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e20 || abs($early) > 1e20} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {($late + $early) / 2}
}

proc stats {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [llength $values] [lindex $values 0] $mean [lindex $values end]
}

# Registers on port paths, as sign-off picks them
set port_pins {}
set sequential {}
foreach cell [all_registers -cells] {
  dict set sequential [get_full_name $cell] 1
}
set inputs [lmap port [all_inputs -no_clocks] { get_full_name $port }]
foreach end [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $end endpoint]
  set cell [get_cells -of_objects $pin]
  if {[llength $cell] && [dict exists $sequential [get_full_name $cell]]} {
    dict set port_pins [get_full_name $cell] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  set cell [get_cells -quiet -of_objects $pin]
  if {[llength $cell]} {
    dict set port_pins [get_full_name $cell] 1
  }
}

set out [open $report_file w]
puts $out "constraints $::env(MODE_SDC), corner $corner, parasitics $::env(PARASITICS)"
puts $out ""
puts $out [join {clock kind count min_ps mean_ps max_ps spread_ps} \t]
foreach clock {clk apb_clk} {
  set registers {}
  set macros {}
  set gates {}
  set ports {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set at [mid_arrival $pin]
    if {[get_property $cell is_memory]} continue
    if {[lsearch [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }] 1] >= 0} {
      lappend gates $at
    } else {
      lappend registers $at
      if {[dict exists $port_pins [get_full_name $cell]]} {
        lappend ports $at
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == clk"]
    if {[lsearch [lmap found [get_property $pin clocks] { get_name $found }] $clock] >= 0} {
      lappend macros [mid_arrival $pin]
    }
  }
  set mean [lindex [stats $registers] 2]
  foreach {kind values} [list registers $registers port_registers $ports sram $macros gates $gates] {
    if {![llength $values]} continue
    lassign [stats $values] count low average high
    puts $out [join [list $clock $kind $count [format %.1f $low] [format %.1f $average] [format %.1f $high] \
      [format %.1f [expr {$high - $low}]]] \t]
  }
  if {[llength $ports]} {
    set off [tcl::mathfunc::max {*}[lmap at $ports { expr {abs($at - $mean)} }]]
    puts $out "$clock port registers: largest distance from the mean of all registers [format %.1f $off] ps"
  }
  if {[llength $macros]} {
    puts $out "$clock SRAM lead on the mean register: [format %.1f [expr {$mean - [lindex [stats $macros] 3]}]] to [format %.1f [expr {$mean - [lindex [stats $macros] 1]}]] ps"
  }
}

# Slacks by group
puts $out ""
puts $out [join {check group endpoints worst_ps tns_ps failing} \t]
foreach side {max min} {
  foreach group [lsort -unique [sta::path_group_names]] {
    set ends [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $ends]} continue
    set worst ""
    set tns 0.0
    set failing 0
    foreach end $ends {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr failing
      }
    }
    puts $out [join [list [expr {$side eq "max" ? "setup" : "hold"}] $group [llength $ends] [format %.1f $worst] [format %.1f $tns] $failing] \t]
  }
}

# Hold at the SRAM inputs
set sram_pins [get_pins -of_objects [get_cells -filter "is_memory"] -filter "direction == input"]
if {[catch {find_timing_paths -to $sram_pins -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0} sram_ends]} {
  set sram_ends {}
}
puts $out ""
puts $out "SRAM inputs missing hold: [llength $sram_ends]"
close $out

set paths_file $::env(PATHS)
report_clock_skew -digits 1 > $paths_file
report_clock_skew -hold -digits 1 >> $paths_file
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $paths_file
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $paths_file
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $paths_file
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $paths_file

set summary [open $report_file]
puts [read $summary]
close $summary
