# Hold on the routed layout, timed on OpenROAD's extraction as sign-off times it. Every input that
# misses ROUTED_HOLD_MARGIN at FF in either mode gets delay cells in front of it, and no other cell or
# wire moves.
source flow/corners.tcl
read_spef $::env(ROUTED_SPEF)

set margin $::env(ROUTED_HOLD_MARGIN)
set ladder [lmap name $::env(HOLD_DELAY_CELLS) { [ord::get_db] findMaster $name }]
if {![llength $ladder]} {
  error "hold eco: HOLD_DELAY_CELLS names no cell"
}

# Inputs under the margin, but those left short for their setup
proc short_inputs {margin skipped} {
  set found {}
  foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $end endpoint]
    if {[get_property $pin direction] ne "input" || [get_full_name $pin] in $skipped} continue
    lappend found [get_full_name $pin]
  }
  return $found
}

proc pad {pin_name} {
  set pin [get_pins $pin_name]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  set ladder $::ladder
  if {$driver ne "" && [string match hold_eco* [$driver getName]] && [llength [[$iterm getNet] getITerms]] == 2} {
    set step [lsearch -exact [lmap master $ladder { $master getName }] [[$driver getMaster] getName]]
    if {$step >= 0 && $step < [llength $ladder] - 1} {
      $driver swapMaster [lindex $ladder [expr {$step + 1}]]
      return $driver
    }
  }
  lassign [$inst getLocation] x y
  set cell [insert_buffer -buffer_cell [[lindex $ladder 0] getName] -load_pins $pin \
    -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] -buffer_name hold_eco -net_name hold_eco]
  sta::sta_to_db_inst $cell
}

# Each step swaps the last cell in front of a short input for the next larger one, or adds a cell once
# the largest is there, and times again. A step is taken only while the input keeps 80 ps of setup
# slack at SS, more than the largest delay cell adds there.
global_route -start_incremental
unset_dont_use $::env(HOLD_DELAY_CELLS)
set added {}
set skipped {}
foreach mode {func shift} {
  if {$mode eq "shift"} {
    set_mode shift
    read_sdc $::env(SHIFT_SDC)
    set_propagated_clock [all_clocks]
  }
  for {set round 1} {$round <= 8} {incr round} {
    set short [short_inputs $margin $skipped]
    puts "hold eco: $mode mode, round $round, [llength $short] inputs under $margin ps"
    if {![llength $short]} break
    foreach pin_name $short {
      if {[get_property [get_pins $pin_name] slack_max] < 80} {
        lappend skipped $pin_name
        puts "hold eco: $pin_name left short, for its setup slack at SS"
        continue
      }
      dict set added [[pad $pin_name] getName] 1
    }
  }
  set left [short_inputs $margin $skipped]
  if {[llength $left]} {
    puts "hold eco: $mode mode, [llength $left] inputs still under $margin ps after the last round"
  }
}
set_dont_use $::env(HOLD_DELAY_CELLS)

# The new cells go into free sites beside their inputs, with every other cell held, and their nets
# are routed again
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set nets {}
dict for {name flag} $added {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "hold eco: [dict size $added] delay cells, [dict size $nets] nets routed again, [llength $skipped] inputs left short"

global_route -end_incremental
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
check_antennas -report_file $stage_dir/antenna.txt
report_design_area

source flow/save.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/$::env(DESIGN).spef
