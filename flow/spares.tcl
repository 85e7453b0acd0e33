# Spare-cell clusters for metal-only fixes, one in each SPARE_PITCH square of the grid that is
# mostly standard-cell rows, placed into free sites near the rows' centre of that square
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set tie_master [[ord::get_db] findMaster $::env(SPARE_TIE_CELL)]
set tie_fanout $::env(SPARE_TIE_FANOUT)
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
set lines [expr {max(1, round(double([$core dy]) / $pitch))}]
set square_w [expr {[$core dx] / $columns}]
set square_h [expr {[$core dy] / $lines}]

# Cluster contents
set contents {}
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry *] name count
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no master $name"
  }
  lappend contents $master $count
}

# Rows, the soft blockages over the pin channels, and the macros with their halo, which stay free
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box dy]]
}
set rows [lsort -integer -index 0 $rows]
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc in_blockage {x0 y0 x1 y1} {
  foreach box $::blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# Occupied intervals of each row, from every placed standard cell, which lies in the row at its foot
set occupied [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach y [dict keys $occupied] {
  dict set occupied $y [lsort -integer -index 0 [dict get $occupied $y]]
}

# The free site nearest to x in one row, for a cell of the given width, or ""
proc free_spot {row x width} {
  lassign $row y x0 x1 orient site height
  set intervals [expr {[dict exists $::occupied $y] ? [dict get $::occupied $y] : {}}]
  set gaps {}
  set left $x0
  foreach interval $intervals {
    lassign $interval a b
    if {$a > $left} {
      lappend gaps [list $left $a]
    }
    set left [expr {max($left, $b)}]
  }
  if {$left < $x1} {
    lappend gaps [list $left $x1]
  }
  set best ""
  foreach gap $gaps {
    lassign $gap a b
    set a [expr {$x0 + (($a - $x0 + $site - 1) / $site) * $site}]
    if {$b - $a < $width} continue
    set at [expr {$x0 + (($x - $x0) / $site) * $site}]
    set at [expr {min(max($at, $a), $b - $width)}]
    if {[in_blockage $at $y [expr {$at + $width}] [expr {$y + $height}]]} continue
    if {$best eq "" || abs($at - $x) < abs([lindex $best 0] - $x)} {
      set best [list $at]
    }
  }
  return $best
}

# Place one instance at the free site nearest to the point, rows by distance
proc place_near {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best ""
  set by_distance [lsort -integer -index 0 [lmap row $::rows { list [expr {abs([lindex $row 0] - $y)}] $row }]]
  foreach entry $by_distance {
    lassign $entry dy row
    if {$best ne "" && $dy > [lindex $best 0]} break
    set spot [free_spot $row $x $width]
    if {$spot eq ""} continue
    set cost [expr {$dy + abs($spot - $x)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $spot $row]
    }
  }
  if {$best eq ""} {
    error "spare cells: no free site for [$inst getName]"
  }
  lassign $best cost at row
  lassign $row row_y x0 x1 orient
  $inst setOrient $orient
  $inst setLocation $at $row_y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  set intervals [expr {[dict exists $::occupied $row_y] ? [dict get $::occupied $row_y] : {}}]
  lappend intervals [list $at [expr {$at + $width}]]
  dict set ::occupied $row_y [lsort -integer -index 0 $intervals]
}

# Rows' share and centre in each square of the grid
set clusters {}
for {set column 0} {$column < $columns} {incr column} {
  for {set line 0} {$line < $lines} {incr line} {
    set sx0 [expr {$core_x0 + $column * $square_w}]
    set sy0 [expr {$core_y0 + $line * $square_h}]
    set sx1 [expr {$sx0 + $square_w}]
    set sy1 [expr {$sy0 + $square_h}]
    set area 0.0
    set moment_x 0.0
    set moment_y 0.0
    foreach row $rows {
      lassign $row y x0 x1 orient site height
      if {$y < $sy0 || $y + $height > $sy1} continue
      set a [expr {max($x0, $sx0)}]
      set b [expr {min($x1, $sx1)}]
      if {$b <= $a} continue
      set piece [expr {double($b - $a) * $height}]
      set area [expr {$area + $piece}]
      set moment_x [expr {$moment_x + $piece * ($a + $b) / 2.0}]
      set moment_y [expr {$moment_y + $piece * ($y + $height / 2.0)}]
    }
    set share [expr {$area / (double($square_w) * $square_h)}]
    if {$share < $::env(SPARE_MIN_ROW_SHARE)} {
      puts [format "spare cells: square %d,%d has %.0f%% rows, no cluster" $column $line [expr {100 * $share}]]
      continue
    }
    lappend clusters [list $column $line [expr {round($moment_x / $area)}] [expr {round($moment_y / $area)}]]
  }
}

# Each cluster's gates, their inputs tied low in groups of at most SPARE_TIE_FANOUT pins. A tie net must
# not share its cell's name: netlist readers and the SPEF's name map then mistake one for the other.
set spare_count 0
set spare_area 0
foreach cluster $clusters {
  lassign $cluster column line x y
  set prefix "spare_${column}_${line}"
  set tie_index 0
  set tie_net NULL
  set tie_load $tie_fanout
  foreach {master count} $contents {
    set kind [lindex [split [$master getName] _] 0]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master "${prefix}_${kind}_$index"]
      set inputs [lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
        set mterm
      }]
      if {$tie_load + [llength $inputs] > $tie_fanout} {
        set tie [odb::dbInst_create $block $tie_master "${prefix}_tie_$tie_index"]
        set tie_net [odb::dbNet_create $block "${prefix}_low_$tie_index"]
        foreach mterm [$tie_master getMTerms] {
          if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
            [$tie findITerm [$mterm getName]] connect $tie_net
          }
        }
        place_near $tie $x $y
        incr tie_index
        incr spare_count
        set spare_area [expr {$spare_area + [$tie_master getWidth] * [$tie_master getHeight]}]
        set tie_load 0
      }
      foreach mterm $inputs {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
      incr tie_load [llength $inputs]
      place_near $inst $x $y
      incr spare_count
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
    }
  }
}
global_connect

set spare_um2 [expr {double($spare_area) / $dbu / $dbu}]
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set cell_um2 [expr {double($cell_area) / $dbu / $dbu}]
set summary [open $stage_dir/spare_cells.txt w]
puts $summary [format "clusters %d (grid %d x %d of %.1f x %.1f um)" [llength $clusters] $columns $lines \
  [expr {double($square_w) / $dbu}] [expr {double($square_h) / $dbu}]]
puts $summary [format "spare cells %d, tie cells included, %.1f um2, %.2f%% of the standard-cell area %.1f um2" \
  $spare_count $spare_um2 [expr {100.0 * $spare_um2 / $cell_um2}] $cell_um2]
foreach cluster $clusters {
  lassign $cluster column line x y
  puts $summary [format "spare_%d_%d at %.2f %.2f um" $column $line [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $summary
puts [exec cat $stage_dir/spare_cells.txt]
