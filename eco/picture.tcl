# Picture of the release 1.1 change: the region of the touched nets, with those nets highlighted.
# Selection needs the GUI, so this runs under openroad -gui (offscreen) and ends with exit.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_DEF)

set names {}
set file [open $::env(TOUCHED_NETS)]
foreach name [split [read $file] \n] {
  if {$name ne ""} {
    lappend names $name
  }
}
close $file
foreach name $names {
  select -type Net -name $name -highlight 0
}

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $::env(PICTURE_AREA) -resolution 0.08 $::env(PICTURE)
exit
