# Final database, DEF and netlist
source flow/corners.tcl

check_placement -verbose
report_design_area
source flow/save.tcl
write_verilog $stage_dir/$::env(DESIGN).v
