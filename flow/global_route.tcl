# Global route, the congestion map, and repairs on the routed wires
source flow/corners.tcl

global_route -allow_congestion -verbose -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing

# Repairs move cells, so the routes follow them incrementally
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
if {[llength $::env(HOLD_DELAY_CELLS)]} {
  unset_dont_use $::env(HOLD_DELAY_CELLS)
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
source flow/shift_hold.tcl
if {[llength $::env(HOLD_DELAY_CELLS)]} {
  set_dont_use $::env(HOLD_DELAY_CELLS)
}
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing

# Antennas, where the rules have any
check_antennas -report_file $stage_dir/antenna.txt

report_design_area
source flow/save.tcl
