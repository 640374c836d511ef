# partitions in a row in the west, lane 0 first, all in orientation N, on a pitch that keeps their pins on the tracks
set y [snap [expr {$core_margin + $south_strip}] 0.27]
for {set lane 0} {$lane < 8} {incr lane} {
  set x [expr {$core_margin + $lane * $lane_pitch}]
  place_macro -macro_name u_lane$lane -location [list $x $y] -orientation R0
  [$block findInst u_lane$lane] setPlacementStatus FIRM
  if {$lane < 7} {
    odb::dbBlockage_create $block [expr {round(($x + $lane_width) * $micron)}] [expr {round($y * $micron)}] \
      [expr {round(($x + $lane_pitch) * $micron)}] [expr {round(($y + $lane_height) * $micron)}]
  }
}
set x [expr {$x + $lane_width}]
set bank_west $x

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

# a column of memories stacked from the middle of the core, pins west (R0) or mirrored east (MY)
proc place_column {names x orientation} {
  global core_margin core_height micron
  set block [ord::get_db_block]
  set height 0.0
  set width 0.0
  foreach name $names {
    set master [[$block findInst $name] getMaster]
    set height [expr {$height + double([$master getHeight]) / $micron}]
    set width [expr {max($width, double([$master getWidth]) / $micron)}]
  }
  set y [snap [expr {$core_margin + ($core_height - $height) / 2}] 2.16]
  foreach name $names {
    set inst [$block findInst $name]
    place_macro -macro_name $name -location [list [snap $x 0.432] $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set y [expr {$y + double([[$inst getMaster] getHeight]) / $micron}]
  }
  return $width
}

# the row is lower than two trace memories stacked, so each trace memory has a column of its own and each bank's
# counters stand over its path state: three columns a bank. Columns alternate pins west (R0) and mirrored east (MY),
# with a logic column after each mirrored one, so that pins face each other across it.
# West to east: logic by the alignment control, the banks, then the ring node and output logic
set traces [memories fakeram_256x128]
set counters [memories fakeram_256x64]
set states [memories fakeram7_256x32]
set columns {}
foreach bank {0 1 2} {
  lappend columns [list [lindex $traces [expr {2 * $bank}]]]
  lappend columns [list [lindex $traces [expr {2 * $bank + 1}]]]
  lappend columns [list [lindex $counters $bank] [lindex $states $bank]]
}
set columns_width [expr {9 * 16.72 + 4 * $macro_spacing + 4 * $logic_column}]
set side [expr {($core_margin + $core_width - $bank_west - $columns_width) / 2}]
if {$side < $bank_side - 0.01} {
  error "macros: the bank region leaves [format %.1f $side] um of logic on each side, less than a column"
}
set x [expr {$bank_west + $side}]
set orientation R0
foreach column $columns {
  set x [expr {$x + [place_column $column $x $orientation]}]
  if {$orientation eq "R0"} {
    set x [expr {$x + $macro_spacing}]
    set orientation MY
  } else {
    set x [expr {$x + $logic_column}]
    set orientation R0
  }
}

