# Structure of the clock trees of a layout at one corner: every cell of the trees by level, size, load
# and wire, each gate against the centroid of its loads, and the stage-by-stage path from the clock
# pin to the earliest and the latest register of each clock
read_db $::env(STAGE_DB)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
if {$::env(PARASITICS) in {placement global_route}} {
  source $::env(RC_TCL)
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics [dict get {placement -placement global_route -global_routing} $::env(PARASITICS)]
} else {
  read_spef $::env(PARASITICS)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $::env(REPORT_DIR)
file mkdir $out_dir

proc um {value} { format %.1f [expr {$value / double($::dbu)}] }
proc ps {value} { format %.1f $value }
proc sta_pin {iterm} { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc arrival {iterm} {
  set pin [sta_pin $iterm]
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}
proc slew {iterm} { get_property [sta_pin $iterm] slew_max }

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
# The clock input of a tree cell: A of a buffer or inverter, CLK of a gate
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return NULL
}
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return NULL
}
proc is_gate {inst} { string match ICG* [[$inst getMaster] getName] }
proc is_repeater {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }

# Wire of a net: routed length where it has wires, else the half perimeter of its pins
proc net_length {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [expr {[$wire getLength] / double($::dbu)}]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend xs $x; lappend ys $y }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} { lappend xs $x; lappend ys $y }
  }
  if {![llength $xs]} { return 0.0 }
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}
}

# Walk each tree from its port: level of each cell, its loads, and the registers and SRAMs below it
set cells {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set name [get_name $clock]
    set bterm [$block findBTerm [get_full_name $port]]
    set queue [list [list [$bterm getNet] 0 - 0]]
    while {[llength $queue]} {
      lassign [lindex $queue 0] net level parent gate_depth
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set out [output_of $inst]
        if {([is_repeater $inst] || [is_gate $inst]) && $out ne "NULL" && [$iterm getMTerm] eq [[clock_input $inst] getMTerm]} {
          set depth [expr {$gate_depth + [is_gate $inst]}]
          dict set cells [$inst getName] [dict create clock $name level [expr {$level + 1}] parent $parent \
            inst $inst gate_depth $depth sinks 0 sram 0 loads 0 gates 0 repeaters 0]
          lappend queue [list [$out getNet] [expr {$level + 1}] [$inst getName] $depth]
        }
      }
    }
  }
}

# Direct loads of each cell by kind
foreach name [dict keys $cells] {
  set inst [dict get $cells $name inst]
  set net [[output_of $inst] getNet]
  set loads 0; set sinks 0; set sram 0; set gates 0; set repeaters 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    set load [$iterm getInst]
    if {[dict exists $cells [$load getName]]} {
      if {[is_gate $load]} { incr gates } else { incr repeaters }
    } elseif {[[$load getMaster] isBlock]} {
      incr sram
    } else {
      incr sinks
    }
  }
  dict set cells $name loads $loads
  dict set cells $name direct_sinks $sinks
  dict set cells $name direct_sram $sram
  dict set cells $name gates $gates
  dict set cells $name repeaters $repeaters
}

# Pin and wire capacitance of a net, the larger of rise and fall
proc net_caps {net} {
  with_output_to_variable text { report_net -digits 4 [$net getName] }
  foreach kind {Pin Wire} {
    if {![regexp "$kind capacitance: (\[0-9.e+-\]+)" $text -> range]} {
      error "report_net [$net getName]: no $kind capacitance in\n$text"
    }
    lappend caps [lindex [split $range -] end]
  }
  return $caps
}

# Cells of the trees
set table [open $out_dir/cells.tsv w]
puts $table [join {clock name master level gate_depth parent loads registers srams gates repeaters wire_um pin_cap_ff wire_cap_ff x_um y_um input_ps output_ps delay_ps input_slew_ps output_slew_ps} \t]
foreach name [dict keys $cells] {
  set inst [dict get $cells $name inst]
  set in [clock_input $inst]
  set out [output_of $inst]
  lassign [$inst getLocation] x y
  set arrival_in [arrival $in]
  set arrival_out [arrival $out]
  puts $table [join [list [dict get $cells $name clock] $name [[$inst getMaster] getName] [dict get $cells $name level] \
    [dict get $cells $name gate_depth] [dict get $cells $name parent] [dict get $cells $name loads] \
    [dict get $cells $name direct_sinks] [dict get $cells $name direct_sram] [dict get $cells $name gates] \
    [dict get $cells $name repeaters] [format %.1f [net_length [$out getNet]]] {*}[net_caps [$out getNet]] [um $x] [um $y] \
    [ps $arrival_in] [ps $arrival_out] [ps [expr {$arrival_out - $arrival_in}]] [ps [slew $in]] [ps [slew $out]]] \t]
}
close $table

# Registers and SRAMs: their clock arrival, the cell that drives them and its gate depth
set table [open $out_dir/sinks.tsv w]
puts $table [join {clock sink kind driver gate_depth level arrival_ps slew_ps x_um y_um} \t]
set sink_arrival {}
foreach name [dict keys $cells] {
  set inst [dict get $cells $name inst]
  foreach iterm [[[output_of $inst] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[dict exists $cells [$load getName]]} continue
    set kind [expr {[[$load getMaster] isBlock] ? "sram" : "register"}]
    set value [arrival $iterm]
    lassign [$iterm getAvgXY] found x y
    set pin "[$load getName]/[[$iterm getMTerm] getName]"
    dict set sink_arrival $pin [list [dict get $cells $name clock] $kind $value $iterm]
    puts $table [join [list [dict get $cells $name clock] $pin $kind $name [dict get $cells $name gate_depth] \
      [expr {[dict get $cells $name level] + 1}] [ps $value] [ps [slew $iterm]] [um $x] [um $y]] \t]
  }
}
close $table

# Each gate against the centroid of the registers and SRAMs it clocks through repeaters
proc sinks_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $::cells [$inst getName]] && [is_repeater $inst]} {
      set found [concat $found [sinks_below [[output_of $inst] getNet]]]
    } elseif {![dict exists $::cells [$inst getName]]} {
      lappend found $iterm
    } else {
      lappend found $iterm
    }
  }
  return $found
}
set table [open $out_dir/gates.tsv w]
puts $table [join {clock gate gate_depth loads x_um y_um centroid_x_um centroid_y_um distance_um spread_x_um spread_y_um clock_in_ps} \t]
foreach name [dict keys $cells] {
  set inst [dict get $cells $name inst]
  if {![is_gate $inst]} continue
  set xs {}; set ys {}
  foreach iterm [sinks_below [[output_of $inst] getNet]] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x; lappend ys $y
  }
  set n [llength $xs]
  set cx [expr {[tcl::mathop::+ {*}$xs] / double($n)}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / double($n)}]
  lassign [[output_of $inst] getAvgXY] found gx gy
  puts $table [join [list [dict get $cells $name clock] $name [dict get $cells $name gate_depth] $n [um $gx] [um $gy] \
    [um $cx] [um $cy] [um [expr {abs($gx - $cx) + abs($gy - $cy)}]] \
    [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] \
    [um [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]] [ps [arrival [clock_input $inst]]]] \t]
}
close $table

# Stage by stage from the pin to the earliest and the latest register of each clock
proc stages {iterm} {
  set rows {}
  set pin $iterm
  while {1} {
    set net [$pin getNet]
    set driver [driver_of $net]
    set here [arrival $pin]
    set wire [format %.1f [net_length $net]]
    if {$driver eq "NULL"} {
      set bterm [lindex [$net getBTerms] 0]
      set port [get_ports [$bterm getName]]
      set start [get_property $port arrival_max_rise]
      if {$start eq ""} {
        set start 0.0
      }
      set rows [linsert $rows 0 [list "[$bterm getName] (port)" - [ps $start] - [ps [expr {$here - $start}]] [ps [get_property $port slew_max]] $wire]]
      break
    }
    set inst [$driver getInst]
    set in [clock_input $inst]
    set driven [arrival $driver]
    set rows [linsert $rows 0 [list [$inst getName] [[$inst getMaster] getName] [ps $driven] \
      [ps [expr {$driven - [arrival $in]}]] [ps [expr {$here - $driven}]] [ps [slew $driver]] $wire]]
    set pin $in
  }
  return $rows
}
set table [open $out_dir/stages.txt w]
puts $table "mode [file rootname [file tail $::env(MODE_SDC)]], corner $::env(CORNER), parasitics $::env(PARASITICS)"
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  set registers {}
  dict for {pin entry} $sink_arrival {
    lassign $entry owner kind value iterm
    if {$owner eq $clock && $kind eq "register"} { lappend registers [list $value $pin $iterm] }
  }
  set registers [lsort -real -index 0 $registers]
  foreach {side entry} [list earliest [lindex $registers 0] latest [lindex $registers end]] {
    lassign $entry value pin iterm
    puts $table ""
    puts $table "$clock, $side register $pin: [ps $value] ps"
    puts $table [format "%-44s %-22s %9s %9s %9s %8s %8s" stage cell arrival cell_ps wire_ps slew_ps wire_um]
    foreach row [stages $iterm] {
      puts $table [format "%-44s %-22s %9s %9s %9s %8s %8s" {*}$row]
    }
    puts $table [format "%-44s %-22s %9s %9s %9s %8s" $pin sink [ps $value] - - [ps [slew $iterm]]]
  }
}
close $table
puts "CLOCK TREE REPORT written to $out_dir: [dict size $cells] cells"
