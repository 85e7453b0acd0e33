# Detailed route on the global routes, signal wires from MIN_ROUTING_LAYER to MAX_ROUTING_LAYER
source flow/corners.tcl

detailed_route -output_drc $stage_dir/drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
check_antennas -report_file $stage_dir/antenna.txt

# Extraction drops the router's patches, so the database and DEF are written first
source flow/save.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/$::env(DESIGN).spef
