# Routed parasitics, extracted by OpenROAD from the final DEF as sign-off extracts them. The router's
# own extractor read hold about 4 ps better at the fast corner than sign-off on the same layout, so the
# final SPEF and the final reports come from here.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(FINAL_DEF)

# The technology LEF gives no cut resistance. The kit's RC settings give each via's in kilo-ohms.
set rc [open $::env(RC_TCL)]
foreach line [split [read $rc] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohms * 1000.0}]
  }
}
close $rc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FINAL_SPEF)
