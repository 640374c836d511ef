# partitions in two rows facing the central channel: column j holds lane 2j in the south row, mirrored (MX) so
# that its pins face north, and lane 2j+1 in the north row (R0), pins south. The gaps between columns stay plain
# channels; east of the last column the rows already end at the partitions' halo, where the row-end cells stand
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]
set north_y [expr {$core_top - $lane_height}]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$core_margin + $column * $lane_pitch}]
  foreach {lane y orientation} [list [expr {2 * $column}] $core_bottom MX [expr {2 * $column + 1}] $north_y R0] {
    place_macro -macro_name u_lane$lane -location [list $x $y] -orientation $orientation
    [$block findInst u_lane$lane] setPlacementStatus FIRM
    if {$column == 3} {
      continue
    }
    odb::dbBlockage_create $block [expr {round(($x + $lane_width) * $micron)}] [expr {round($y * $micron)}] \
      [expr {round(($x + $lane_pitch) * $micron)}] [expr {round(($y + $lane_height) * $micron)}]
  }
}
set bank_west [expr {$x + $lane_pitch}]

# the monitor memories of one master, in name order, so bank by bank
proc memories {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# a column of memories stacked down from the given top edge, pins west (R0) or mirrored east (MY). A row's
# height stands between two memories: abutted, the wire to the lowest pin of the upper one (rd_out[0]) came
# closer to the M4 blockage of the lower one than the spacing rule allows, and the router left those 8 markers
proc place_column {names x top orientation} {
  global micron
  set block [ord::get_db_block]
  set y [expr {[snap $top 0.27] + 0.27}]
  foreach name $names {
    set inst [$block findInst $name]
    set y [expr {$y - 0.27 - double([[$inst getMaster] getHeight]) / $micron}]
    place_macro -macro_name $name -location [list [snap $x 0.432] $y] -orientation $orientation
    $inst setPlacementStatus FIRM
  }
}

# bank region: each bank's two traces over its counters in a column of its own (210 um), and the three path-state
# memories in a narrow column at the east. Pins face across the two logic columns: bank 0 (mirrored) and bank 1
# across the west one, bank 2 (mirrored) and the path states across the east one. The region's spare width goes
# to the two logic columns: at 10.8 um, each between two columns of memory pins, the detailed router left 13,156
# violations there after two passes, against a few dozen elsewhere. The columns stand against the north edge, so
# that the output stage has a strip of its own over the mapper pins, where the 97 output buffers found no row
# when the columns stood in the middle
set traces [memories fakeram_256x128]
set counters [memories fakeram_256x64]
set states [memories fakeram7_256x32]
set used [expr {3 * 16.72 + 8.36 + $macro_spacing + 2 * $logic_column}]
set spare [expr {$core_margin + $core_width - $bank_west - $used}]
if {$spare < 0} {
  error "macros: the bank region is [format %.1f [expr {-$spare}]] um short"
}
set column_top $core_top
set logic [expr {$logic_column + 0.432 * floor($spare / 2 / 0.432) - 0.432}]
set x $bank_west
place_column [list [lindex $traces 0] [lindex $traces 1] [lindex $counters 0]] $x $column_top MY
set x [expr {$x + 16.72 + $logic}]
place_column [list [lindex $traces 2] [lindex $traces 3] [lindex $counters 1]] $x $column_top R0
set x [expr {$x + 16.72 + $macro_spacing}]
place_column [list [lindex $traces 4] [lindex $traces 5] [lindex $counters 2]] $x $column_top MY
set x [expr {$x + 16.72 + $logic}]
place_column $states $x $column_top R0

# a keep-out of 1.08 um along each memory's pin edge, so that the cells leave the pin access to the router
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set keep [expr {round(1.08 * $micron)}]
  if {[$inst getOrient] eq "MY"} {
    odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $keep}] [$box yMax]
  } else {
    odb::dbBlockage_create $block [expr {[$box xMin] - $keep}] [$box yMin] [$box xMin] [$box yMax]
  }
}
