# Global placement, timing driven
source flow/load.tcl
source flow/timing.tcl

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1

source flow/save.tcl
