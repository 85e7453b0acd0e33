# Power grid: rails on M1 and M2, M5 straps, an M8 and M9 mesh, and M5 straps over the banks' M4 supply pins
source flow/load.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
set rail $::env(RAIL_WIDTH)
set strap $::env(M5_STRAP_WIDTH)
set strap_pitch $::env(M5_STRAP_PITCH)
set mesh $::env(MESH_WIDTH)
set mesh_pitch $::env(MESH_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins $::env(TOP_SUPPLY_LAYER)
add_pdn_stripe -grid core -layer M1 -width $rail -followpins
add_pdn_stripe -grid core -layer M2 -width $rail -followpins
add_pdn_stripe -grid core -layer M5 -width $strap -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $mesh -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $mesh -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Cuts of V6 and V7 at the stock pitch stand too close for the kit's rules, and so do V8 cuts between the wide straps.
# The M6 and M7 pads of a stack from M5 to the 1.6 um M8 straps would be as tall as the strap, over the
# kit's 0.64 um on M6, so each stack holds at most seven rows of cuts.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Bank grids: denser M5 straps over each macro's M4 supply stripes. The grid keeps within half the row
# halo, or it takes the core straps off the rails of the row next to the macro.
set halo [expr {$::env(MACRO_HALO) / 2}]
define_pdn_grid -name banks -macro -default -voltage_domains CORE -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid banks -layer M5 -width $strap -pitch $::env(MACRO_M5_STRAP_PITCH) -offset [expr {$::env(MACRO_M5_STRAP_PITCH) / 2}]
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch 0.078 -max_rows 7

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

source flow/save.tcl
