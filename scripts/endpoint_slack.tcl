# Setup slack of every endpoint below a bound, for sorting failing paths into classes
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

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
switch -glob -- $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_route { estimate_parasitics -global_routing }
  *.spef { read_spef $::env(PARASITICS) }
  default { error "unknown parasitics $::env(PARASITICS)" }
}

set out $env(OUT)
file mkdir $out

# one line an endpoint: launch and capture clock, slack, startpoint, endpoint
if {![info exists ::env(WORST)]} {
  set summary [open $out/endpoints.txt w]
  puts $summary "group\tslack_ps\tstart\tend"
  foreach path [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max $env(SLACK_MAX) -sort_by_slack] {
    set group "[get_name [get_property $path startpoint_clock]]>[get_name [get_property $path endpoint_clock]]"
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [expr {[get_property $path slack]}]
    puts $summary "$group\t[format %.1f $slack]\t$start\t$end"
  }
  close $summary
}

# expanded reports of the worst path of each class: one line "label<TAB>start<TAB>end" each
if {[info exists ::env(WORST)]} {
  set index 0
  set handle [open $env(WORST)]
  foreach line [split [string trim [read $handle]] \n] {
    lassign [split $line \t] label start end
    set from [get_pins -quiet $start]
    if {[llength $from]} {
      set from [get_cells -of_objects $from]
    } else {
      set from [get_ports $start]
    }
    set to [get_pins -quiet $end]
    if {![llength $to]} { set to [get_ports $end] }
    incr index
    set file $out/path_[format %02d $index].rpt
    set report [open $file w]
    puts $report "class: $label"
    close $report
    report_checks -path_delay max -from $from -to $to -format full_clock_expanded -fields {input_pins slew cap fanout} \
      -digits 1 >> $file
  }
  close $handle

  # stream ports: the worst path from each input group and to each output group
  set ports [open $out/ports.rpt w]
  close $ports
  foreach {direction group} {from rpt_ready from {est_valid est_data*} to est_ready to {rpt_valid rpt_last rpt_data*}} {
    report_checks -path_delay max -$direction [get_ports $group] -format full_clock_expanded \
      -fields {input_pins slew cap fanout} -digits 1 >> $out/ports.rpt
  }
}

report_clock_min_period
puts "ENDPOINTS WRITTEN"
