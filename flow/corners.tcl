# Both corners, the design of the stage before, and the constraints on the built tree
define_corners slow fast
read_db $::env(PREV_DB)
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

# Port budgets count from the mean arrival of the built tree, so the SDC is read once the tree stands
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
