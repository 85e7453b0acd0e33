# Libraries and the design of the stage before

if {[info exists ::env(PREV_DB)]} {
  read_db $::env(PREV_DB)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}

if {![info exists ::env(PREV_DB)]} {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
