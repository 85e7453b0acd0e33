# The engineering change's database, DEF and netlist, from the DEF with the new wiring spliced in
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(SPLICED_DEF)
set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)

check_placement -verbose
check_antennas -report_file $stage_dir/antenna.txt
set opens [check_wiring -verbose]
file delete $stage_dir/drc.rpt
detailed_route -check_only -output_drc $stage_dir/drc.rpt
if {![file exists $stage_dir/drc.rpt]} {
  error "eco: the router's check wrote no report"
}
set report [open $stage_dir/drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "wiring faults $opens, routing violations $violations"
if {$opens != 0 || $violations != 0} {
  error "eco: the spliced layout has $opens wiring faults and $violations routing violations"
}

source flow/save.tcl
write_verilog $stage_dir/$::env(DESIGN).v
