source flow/lib/load.tcl
read_db $out/eco.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
foreach corner $corners {
  read_spef -corner $corner $out/eco.spef
}

# two-pin nets whose load sees more than the slew target on the ECO stage's extracted wires. The ECO's reroute
# gave some of the partitions' output nets their whole run from the central channel to the output stage on M2 and
# M3: 200 um of wire that kept its load at 360 to 460 ps at the slow corner even behind a BUFx16f
set slow_nets [dict create]
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
  if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) < $eco_slew_target} {
    continue
  }
  # only nets driven by a buffer or an inverter, which the stage can size
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2 ||
      [$net getFirstOutput] eq "NULL" || [llength [$net getBTerms]] ||
      ![regexp {^(BUF|INV)x} [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
    continue
  }
  dict set slow_nets [$net getName] $net
}
puts "wires: [dict size $slow_nets] nets over the $eco_slew_target ps slew target: [dict keys $slow_nets]"

# guides for an L of one M7 column and one row of M2 to M6, with via stacks at both pins and at the corner. Of the
# two L shapes the one whose row runs in a channel is taken, since the partitions block M1 to M6 (the memories
# block only M1 to M4, so a row may cross them on M5 and M6); a net for which neither row is free keeps the global
# router's guides
proc row_is_free {row_y x_a x_b} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "hpt_lane"} {
      continue
    }
    set box [$inst getBBox]
    if {$row_y > [$box yMin] && $row_y < [$box yMax] && max($x_a, $x_b) > [$box xMin] && min($x_a, $x_b) < [$box xMax]} {
      return 0
    }
  }
  return 1
}

# the L of a two-pin net as {driver_x driver_y load_x load_y corner_x corner_y row_at_driver}, or nothing
proc net_shape {net} {
  global tile
  set driver [$net getFirstOutput]
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      set load $iterm
    }
  }
  lassign [$driver getAvgXY] - driver_x driver_y
  lassign [$load getAvgXY] - load_x load_y
  if {[row_is_free [expr {($driver_y / $tile + 0.5) * $tile}] $driver_x $load_x]} {
    return [list $driver_x $driver_y $load_x $load_y $load_x $driver_y 1]
  }
  if {[row_is_free [expr {($load_y / $tile + 0.5) * $tile}] $driver_x $load_x]} {
    return [list $driver_x $driver_y $load_x $load_y $driver_x $load_y 0]
  }
  return {}
}

proc straight_net_guides {net} {
  global tile
  set shape [net_shape $net]
  if {![llength $shape]} {
    return 0
  }
  lassign $shape driver_x driver_y load_x load_y corner_x corner_y
  set tech [[ord::get_db] getTech]
  set die [[ord::get_db_block] getDieArea]
  set last_column [expr {[$die xMax] / $tile - 1}]
  set last_row [expr {[$die yMax] / $tile - 1}]
  foreach {column_name row_name x y} [list driver_column driver_row $driver_x $driver_y load_column load_row $load_x $load_y \
      corner_column row $corner_x $corner_y] {
    set $column_name [expr {min($x / $tile, $last_column)}]
    set $row_name [expr {min($y / $tile, $last_row)}]
  }
  set column [expr {$row == $driver_row ? $load_column : $driver_column}]
  $net clearGuides

  set guides {}
  lappend guides [list M7 M7 $column $driver_row $column $load_row]
  foreach layer {M2 M3 M4 M5 M6} {
    lappend guides [list $layer $layer $driver_column $row $load_column $row]
  }
  foreach {layer above} {M1 M2 M2 M3 M3 M4 M4 M5 M5 M6 M6 M7} {
    lappend guides [list $layer $above $driver_column $driver_row $driver_column $driver_row]
    lappend guides [list $layer $above $load_column $load_row $load_column $load_row]
    if {$layer ne "M1"} {
      lappend guides [list $layer $above $corner_column $row $corner_column $row]
    }
  }
  foreach {column_at row_at} [list $driver_column $driver_row $load_column $load_row $corner_column $row] {
    lappend guides [list M7 M6 $column_at $row_at $column_at $row_at]
  }
  foreach guide $guides {
    lassign $guide layer via column_a row_a column_b row_b
    set east [expr {max($column_a, $column_b) == $last_column ? [$die xMax] : (max($column_a, $column_b) + 1) * $tile}]
    set north [expr {max($row_a, $row_b) == $last_row ? [$die yMax] : (max($row_a, $row_b) + 1) * $tile}]
    set box [odb::new_Rect [expr {min($column_a, $column_b) * $tile}] [expr {min($row_a, $row_b) * $tile}] $east $north]
    set created [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $box 0]
    if {$layer eq "M1"} {
      $created setIsConnectedToTerm 1
    }
  }
  return 1
}

# the global router's tile, from the guides that the slow nets have now
set tile [tcl::mathfunc::min {*}[concat {*}[lmap net [dict values $slow_nets] {
  lmap guide [$net getGuides] {expr {min([[$guide getBox] dx], [[$guide getBox] dy])}}
}]]]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# each driver to the largest buffer or inverter of its threshold voltage
dict for {name net} $slow_nets {
  set driver [[$net getFirstOutput] getInst]
  if {[regexp {^(BUF|INV)x[0-9a-z]+_ASAP7_75t_([A-Z]+)$} [[$driver getMaster] getName] -> kind vt]} {
    set largest [dict get {BUF BUFx16f INV INVx13} $kind]_ASAP7_75t_$vt
    $driver swapMaster [[ord::get_db] findMaster $largest]
  }
}
# a net over 150 um gets a BUFx16f in its row: a BUFx16f alone left loads at the end of 200 um on M7 and M4 at
# 327 and 349 ps
set micron [$block getDbUnitsPerMicron]
set straight {}
set repeaters 0
dict for {name net} $slow_nets {
  set shape [net_shape $net]
  if {![llength $shape]} {
    continue
  }
  lassign $shape driver_x driver_y load_x load_y corner_x corner_y row_at_driver
  if {abs($driver_x - $load_x) + abs($driver_y - $load_y) < 150 * $micron} {
    lappend straight $net
    continue
  }
  # halfway along the L, kept on the row and 4 um clear of the corner, since the column runs over a partition
  set half [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / 2}]
  set step [expr {$load_x > $driver_x ? 1 : -1}]
  if {$row_at_driver} {
    set along [expr {min($half, abs($load_x - $driver_x) - 4 * $micron)}]
    set x [expr {($driver_x + $step * $along) / double($micron)}]
  } else {
    set along [expr {max($half - abs($load_y - $driver_y), 4 * $micron)}]
    set x [expr {($corner_x + $step * $along) / double($micron)}]
  }
  set y [expr {$corner_y / double($micron)}]
  set vt [lindex [split [[[[$net getFirstOutput] getInst] getMaster] getName] _] end]
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_$vt -net [$net getName] -location [list $x $y] \
    -buffer_name wires_repeater$repeaters -net_name wires_net$repeaters
  # the tool may append a number to the names it is given. Both of the repeater's nets take straight guides, since
  # the global router's incremental pass began after them and routes neither
  foreach inst [$block getInsts] {
    if {[string match wires_repeater$repeaters* [$inst getName]] && ![dict exists $before [$inst getName]]} {
      foreach pin {A Y} {
        set half [[$inst findITerm $pin] getNet]
        if {$half ni $straight} {
          lappend straight $half
        }
      }
    }
  }
  incr repeaters
}
puts "wires: $repeaters repeaters"

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the slow nets and every net of a new, moved or resized cell lose their wires; the slow nets and the repeaters'
# nets take straight guides
set touched $slow_nets
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "wires: [dict size $touched] nets routed again"
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion
set names {}
foreach net $straight {
  if {![straight_net_guides $net]} {
    error "wires: no straight guides for [$net getName], which the global router did not route"
  }
  lappend names [$net getName]
}
puts "wires: [llength $names] nets on straight guides: $names"

global_connect
detailed_route -output_drc $out/wires_drc.rpt -droute_end_iter 24 -or_seed 1 -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 1} {
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $out/wires_drc.rpt -droute_end_iter 24 -or_seed 1 -verbose 1
  incr rounds
}
check_antennas -report_file $out/wires_antennas.rpt

global_connect
write_db $out/wires.odb.partial
file rename -force $out/wires.odb.partial $out/wires.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/wires.spef
foreach corner $corners {
  read_spef -corner $corner $out/wires.spef
}
report_check_types -max_slew -violators
source flow/lib/reports.tcl
report_stage wires
