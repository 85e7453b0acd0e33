# Repairs behind the tree: port buffers, limits, setup at the slow corner and hold at the fast one
source flow/corners.tcl

# scan_en is held constant in both modes, so repairs see no slew behind it and shrink its buffer tree, which
# sign-off then finds too slow. The tree keeps the sizes that the scan stitch and placement gave it.
set scan_nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $scan_nets]} {
  set net [lindex $scan_nets 0]
  set scan_nets [lrange $scan_nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![get_property [get_cells [$inst getName]] is_buffer]} continue
    $inst setDoNotTouch 1
    lappend scan_nets [[$inst findITerm Y] getNet]
  }
}

# Sign-off wants a buffer at every port that switches
buffer_ports
detailed_placement

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Hold, with the delay cells
if {[llength $::env(HOLD_DELAY_CELLS)]} {
  unset_dont_use $::env(HOLD_DELAY_CELLS)
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
source flow/shift_hold.tcl
if {[llength $::env(HOLD_DELAY_CELLS)]} {
  set_dont_use $::env(HOLD_DELAY_CELLS)
}

detailed_placement
check_placement -verbose
report_design_area

source flow/save.tcl
