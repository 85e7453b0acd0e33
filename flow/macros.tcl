# Macros, rows and taps, channel blockages and pins
source flow/load.tcl
source $::env(PLAN_DIR)/plan.tcl

# Banks, as the floorplan calculation placed them
foreach {name x y orient} $macro_places {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![$inst isPlaced]} {
    error "macro [$inst getName] has no place in the plan"
  }
  $inst setPlacementStatus FIRM
}

# Rows are cut one halo away from every macro, then tapped
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# The placer would fill the pin channels with logic and choke their mouths. Soft blockages keep global
# placement out, and leave room for the buffers that repairs add at the SRAM pins.
foreach box $channel_boxes {
  create_blockage -region $box -soft
}

# Pins
set pins_tcl $stage_dir/pins.tcl
exec python3 flow/pins.py $::env(PLAN_DIR)/plan.json $::env(PLAN_DIR)/netlist_facts.tsv $pins_tcl >@ stdout 2>@ stderr
source $pins_tcl

source flow/save.tcl
