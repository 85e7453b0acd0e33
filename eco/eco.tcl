# Release 1.1 on the routed release 1.0 database: ID reads revision 0x01, STATUS bit 1 reads irq.
# The logic is added with spare gates alone, so no cell is added, removed, moved or resized, and
# the changed nets are routed from M2 to ECO_TOP_LAYER so that every layer above it stays as it was.
source flow/corners.tcl

# The session of edits opens before the first edit, so that global routing updates only what they touch
global_route -start_incremental

set eco_name $::env(ECO_NAME)
set top_layer $::env(ECO_TOP_LAYER)
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set log [open $stage_dir/eco.txt w]

proc note {text} {
  puts $text
  puts $::log $text
}

# Queries
proc plain {name} {
  string map {\\ ""} $name
}

proc register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    set plain_name [plain [$inst getName]]
    if {$plain_name eq $name || [string first "$name\$" $plain_name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers match $name"
  }
  lindex $found 0
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  $iterm getNet
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: net [$net getName] has no driving cell"
}

proc expect_master {iterm pattern} {
  set master [[$iterm getInst] getMaster]
  if {![string match $pattern [$master getName]]} {
    error "eco: [[$iterm getInst] getName] is [$master getName], expected $pattern"
  }
}

# Highest routing level that a net's wires and vias reach
proc top_level_of {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set top 0
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    set top [expr {max($top, [$layer getRoutingLevel])}]
  }
  return $top
}

# A net may be tapped only if its wiring stays below the frozen layers
proc tap {net} {
  set level [top_level_of $net]
  if {$level > $::top_level} {
    error "eco: [$net getName] is routed up to level $level, above $::top_layer"
  }
  return $net
}

# The A inputs of an AO32 read mux: the two that every bit shares (read strobe, access start) and
# the bit's own read value
proc read_value_pin {bit other} {
  set mux [driver [pin_net [register "u_apb.prdata\[$bit\]"] D]]
  set reference [driver [pin_net [register "u_apb.prdata\[$other\]"] D]]
  expect_master $mux AO32*
  expect_master $reference AO32*
  set shared {}
  foreach pin {A1 A2 A3} {
    lappend shared [[pin_net [$reference getInst] $pin] getName]
  }
  set own {}
  foreach pin {A1 A2 A3} {
    if {[lsearch -exact $shared [[pin_net [$mux getInst] $pin] getName]] < 0} {
      lappend own [[$mux getInst] findITerm $pin]
    }
  }
  if {[llength $own] != 1} {
    error "eco: read mux of prdata\[$bit\] has [llength $own] inputs of its own"
  }
  lindex $own 0
}

# Spare gates: a free one has every input on a spare tie net and its output open
proc free_spares {master_name} {
  set free {}
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master_name} continue
    set used 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL"} { set used 1 }
      } elseif {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
        set used 1
      }
    }
    if {!$used} {
      lappend free $inst
    }
  }
  return $free
}

proc centre {objects} {
  set x 0
  set y 0
  foreach object $objects {
    set box [[expr {[string match *dbITerm* $object] ? [$object getInst] : $object}] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / [llength $objects]}] [expr {$y / [llength $objects]}]
}

# Takes the free spare of a master that lies nearest to the pins it will drive and read
set touched_nets {}
set used_spares {}

proc take_spare {master_name anchors} {
  lassign [centre $anchors] x y
  set best ""
  foreach inst [free_spares $master_name] {
    if {[lsearch -exact $::used_spares $inst] >= 0} continue
    lassign [centre [list $inst]] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $master_name"
  }
  set inst [lindex $best 1]
  lappend ::used_spares $inst
  $inst setDoNotTouch 0
  note [format "spare %s (%s) at %.2f %.2f um, %.1f um from its pins" [$inst getName] $master_name \
    [expr {[[$inst getBBox] xMin] / double($::dbu)}] [expr {[[$inst getBBox] yMin] / double($::dbu)}] \
    [expr {[lindex $best 0] / double($::dbu)}]]
  return $inst
}

proc touch {net} {
  if {[lsearch -exact $::touched_nets $net] < 0} {
    lappend ::touched_nets $net
  }
}

# Connects a spare's input, taking it off its tie net
proc wire_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  note "connect [$inst getName]/$pin to [$net getName]"
}

# Moves an existing cell's input to another net
proc move_input {iterm net} {
  set old [$iterm getNet]
  touch $old
  $iterm disconnect
  $iterm connect $net
  touch $net
  note "move [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$old getName] to [$net getName]"
}

proc new_net {name} {
  set net [odb::dbNet_create $::block "${::eco_name}_$name"]
  $net setSigType SIGNAL
  note "new net [$net getName]"
  return $net
}

proc drive {inst pin net} {
  [$inst findITerm $pin] connect $net
  touch $net
  note "connect [$inst getName]/$pin to [$net getName]"
}

set spare_library ASAP7_75t_L

# ID bit 0: the read value of bit 0 ORed with the ID select. Bit 22 of the read mux carries the ID
# select alone; its inverter's input, the inverted select, is tapped since the select itself runs
# on M5.
note "ID revision: prdata\[0\] reads 1 at ID"
set id_value_pin [read_value_pin 0 22]
set id_value [$id_value_pin getNet]
set id_select_pin [read_value_pin 22 0]
set id_select_inverter [driver [$id_select_pin getNet]]
expect_master $id_select_inverter INV*
set id_select_low [tap [pin_net [$id_select_inverter getInst] A]]
tap $id_value
note "read value bit 0 [$id_value getName], ID select inverted [$id_select_low getName]"

set inverter [take_spare INVx2_$spare_library [list $id_value_pin [driver $id_value]]]
set value_low [new_net id_value_low]
wire_input $inverter A $id_value
drive $inverter Y $value_low

set nand [take_spare NAND2x1_$spare_library [list $id_value_pin $inverter [driver $id_select_low]]]
set id_value_new [new_net id_value]
wire_input $nand A $value_low
wire_input $nand B $id_select_low
drive $nand Y $id_value_new
move_input $id_value_pin $id_value_new

# STATUS bit 1: the read value of bit 1 ORed with (STATUS select AND irq). The STATUS select is the
# BUSY term's select in bit 0's read value, the NOR of an OR3 and an OR4 of address bits. The OR4
# runs on M5, so it is built again from its inputs.
note "STATUS.IRQ: prdata\[1\] reads irq at STATUS"
set status_value_pin [read_value_pin 1 22]
set status_value [tap [$status_value_pin getNet]]
set busy_low [pin_net [register "u_apb.u_busy_sync.second"] QN]
set busy_gate ""
foreach iterm [$busy_low getITerms] {
  if {![$iterm isOutputSignal] && [string match OA332* [[[$iterm getInst] getMaster] getName]]} {
    set busy_gate [$iterm getInst]
    set busy_pin [[$iterm getMTerm] getName]
  }
}
if {$busy_gate eq "" || $busy_pin ne "B1"} {
  error "eco: no OA332 takes the BUSY synchronizer on B1"
}
set select_terms [list [pin_net $busy_gate B2] [pin_net $busy_gate B3]]
set address_or ""
set address_other ""
foreach term $select_terms {
  set term_driver [driver $term]
  if {[string match OR4* [[[$term_driver getInst] getMaster] getName]]} {
    set address_or $term_driver
  } else {
    set address_other $term
  }
}
if {$address_or eq "" || $address_other eq ""} {
  error "eco: the STATUS select is not an OR4 and one other term"
}
tap $address_other
set address_bits {}
foreach pin {A B C D} {
  lappend address_bits [tap [pin_net [$address_or getInst] $pin]]
}
set irq_low [tap [pin_net [register "u_apb.irq"] QN]]
note "read value bit 1 [$status_value getName], STATUS select terms [[$address_or getNet] getName] (rebuilt from [join [lmap net $address_bits {$net getName}] {, }]) and [$address_other getName], irq inverted [$irq_low getName]"

set address_pairs {}
foreach {first second} $address_bits index {0 1} {
  set nor [take_spare NOR2x1_$spare_library [list [driver $first] [driver $second] $address_or]]
  set pair_low [new_net status_address_low_$index]
  wire_input $nor A $first
  wire_input $nor B $second
  drive $nor Y $pair_low
  lappend address_pairs $nor $pair_low
}
lassign $address_pairs nor_first pair_first nor_second pair_second

set nand [take_spare NAND2x1_$spare_library [list $nor_first $nor_second $status_value_pin]]
set address_any [new_net status_address_any]
wire_input $nand A $pair_first
wire_input $nand B $pair_second
drive $nand Y $address_any

set nor [take_spare NOR2x1_$spare_library [list $nand [driver $address_other] $status_value_pin]]
set status_select [new_net status_select]
wire_input $nor A $address_any
wire_input $nor B $address_other
drive $nor Y $status_select

set inverter [take_spare INVx2_$spare_library [list [driver $irq_low] $status_value_pin]]
set irq_high [new_net irq]
wire_input $inverter A $irq_low
drive $inverter Y $irq_high

set or_gate [take_spare AO22x1_$spare_library [list $nor $inverter $status_value_pin [driver $status_value]]]
set status_value_new [new_net status_value]
wire_input $or_gate A1 $status_select
wire_input $or_gate A2 $irq_high
wire_input $or_gate B1 $status_value
wire_input $or_gate B2 $status_value
drive $or_gate Y $status_value_new
move_input $status_value_pin $status_value_new

# Spares in use stay under dont_touch, as the free ones are
foreach inst $used_spares {
  $inst setDoNotTouch 1
}

# Routing of the changed nets alone, kept below the frozen layers
note "spare gates used: [llength $used_spares]"
set names [lsort [lmap net $touched_nets {$net getName}]]
note "nets touched: [llength $names]"
foreach name $names {
  note "  $name"
}

# Wires of the touched nets go. The design as edited, with those nets unrouted, is the base into
# which their new wiring is spliced.
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
write_def $stage_dir/edited.def
set names_file [open $stage_dir/touched_nets.txt w]
puts $names_file [join $names \n]
close $names_file

# The router moves wires of other nets to make way, on every layer. Every other net with wire near
# the change is held as special wiring, shape for shape, so that only the touched nets get new wires.
set margin [expr {round($::env(ECO_HOLD_MARGIN) * $dbu)}]
set pins {}
foreach net $touched_nets {
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
}
set region_x0 [expr {[tcl::mathfunc::min {*}[lmap box $pins {$box xMin}]] - $margin}]
set region_y0 [expr {[tcl::mathfunc::min {*}[lmap box $pins {$box yMin}]] - $margin}]
set region_x1 [expr {[tcl::mathfunc::max {*}[lmap box $pins {$box xMax}]] + $margin}]
set region_y1 [expr {[tcl::mathfunc::max {*}[lmap box $pins {$box yMax}]] + $margin}]
note [format "held region %.2f %.2f to %.2f %.2f um" [expr {$region_x0 / double($dbu)}] [expr {$region_y0 / double($dbu)}] \
  [expr {$region_x1 / double($dbu)}] [expr {$region_y1 / double($dbu)}]]

set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $touched_nets $net] >= 0} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shapes {}
  set near 0
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape xMax] >= $region_x0 && [$shape xMin] <= $region_x1 && [$shape yMax] >= $region_y0 && [$shape yMin] <= $region_y1} {
      set near 1
    }
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes [list via $via {*}[$shape getViaXY]]
    } else {
      lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  if {!$near} continue
  odb::dbWire_destroy $wire
  $net setSpecial
  set special [odb::dbSWire_create $net ROUTED]
  foreach item $shapes {
    if {[lindex $item 0] eq "via"} {
      lassign $item kind via x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      lassign $item kind layer x0 y0 x1 y1
      odb::dbSBox_create $special $layer $x0 $y0 $x1 $y1 NONE
    }
  }
  incr held
  incr held_shapes [llength $shapes]
}
note "held nets $held with $held_shapes shapes"

# The touched nets alone are routed, from M2 to the ECO's top layer
set_net_routing -layers $::env(MIN_ROUTING_LAYER)-$top_layer [get_nets $names]
global_route -end_incremental
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1

foreach name $names {
  set level [top_level_of [$block findNet $name]]
  note "routed $name up to [[[ord::get_db_tech] findRoutingLayer $level] getName]"
}
close $log
write_def $stage_dir/routed.def
