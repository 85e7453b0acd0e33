# Detailed placement, after the repairs that the stitched netlist needs
source flow/load.tcl
source flow/timing.tcl

estimate_parasitics -placement
repair_design
repair_timing -setup

detailed_placement
improve_placement
source flow/spares.tcl
check_placement -verbose

# Reports at the slow corner, ideal clocks
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Worst and total negative slack of each path group
set groups [open $stage_dir/path_groups.txt w]
puts $groups [join {group endpoints worst_ps tns_ps failing} \t]
foreach group [sta::path_group_names] {
  set worst ""
  set tns 0.0
  set failing 0
  set ends [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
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
  if {$worst eq ""} continue
  puts $groups [join [list $group [llength $ends] [format %.1f $worst] [format %.1f $tns] $failing] \t]
  puts [format "path group %-12s %6d ends, worst %8.1f ps, tns %10.1f ps, %d failing" $group [llength $ends] $worst $tns $failing]
}
close $groups
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $stage_dir/worst_endpoints.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $stage_dir/worst_paths.txt

source flow/save.tcl

# Static IR estimate at this corner, by default activity. The platform gives M8 and M9 no resistance,
# which stops the analysis, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL
}

# Congestion from a trial global route, which is not kept
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose -congestion_report_file $stage_dir/congestion.rpt
