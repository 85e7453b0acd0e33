# Final database, DEF, netlist and routed parasitics
source flow/corners.tcl

check_placement -verbose
report_design_area
source flow/save.tcl
write_verilog $stage_dir/$::env(DESIGN).v

# Extraction drops the router's patches, so it comes after the database and DEF
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/$::env(DESIGN).spef
