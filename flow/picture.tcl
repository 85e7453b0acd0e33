# Picture of a layout: cells, macros, pins, blockages and wires, without the supply mesh
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

save_image -resolution 0.25 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE)
