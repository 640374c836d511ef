source flow/lib/load.tcl
source eco/setup.tcl
read_db $out/eco_routed.odb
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
  read_spef -corner $corner $out/eco_routed.spef
}

# the released instances, from the released netlist; escaped names keep their brackets escaped in the database
set released [dict create]
set netlist [open $::env(RELEASED_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+\s+\\?(\S+)\s*\(} $line -> name] ||
      [regexp {^\s+(?:fakeram\S*|hpt_lane)\s+\\?(\S+)\s*\(} $line -> name]} {
    dict set released [string map {[ \\[ ] \\]} $name] 1
  }
}
close $netlist

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# on the routed wires, the patch alone is repaired: released cells, and released nets that no patch cell
# reaches, are held. Released registers stay free, so that a buffer can stand in front of a changed register's
# input, and no register is resized
set held {}
set patch_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    incr patch_cells
  } elseif {![string match SDFH* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
    continue
  }
  set reached 0
  foreach iterm [$net getITerms] {
    if {![dict exists $released [[$iterm getInst] getName]]} {
      set reached 1
      break
    }
  }
  if {!$reached} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set_dont_use [get_lib_cells {SDFH* DFFH*}]
puts "eco: $patch_cells cells of the patch, [dict size $released] released instances"

global_route -start_incremental

# a released driver whose net the patch loaded past the slew target keeps its released loads; the patch's loads
# go behind a buffer of their own, and the released part of the net is held
set patch_loads [dict create]
set loaded [dict create]
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
  set db_pin [sta::sta_to_db_pin $pin]
  set net [$db_pin getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [dict exists $released [[$db_pin getInst] getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![dict exists $released [[$driver getInst] getName]]} {
    continue
  }
  dict lappend patch_loads [$net getName] $pin
  if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) >= $eco_slew_target} {
    dict set loaded [$net getName] 1
  }
}
set split 0
foreach name [dict keys $loaded] {
  insert_buffer -load_pins [dict get $patch_loads $name] -buffer_cell BUFx4f_ASAP7_75t_R -buffer_name eco_split -net_name eco_split_net
  set net [$block findNet $name]
  $net setDoNotTouch 1
  lappend held $net
  incr split
}
puts "eco: the patch's loads of $split released drivers behind a buffer"

# the setup margin is the released ECO stage's, which covers the reroute of the nets that the repairs change
set routed_setup_margin 15
repair_design
repair_timing -setup -setup_margin $routed_setup_margin -max_passes 200
repair_timing -hold -hold_margin $eco_hold_margin -max_passes 200
read_sdc [string map {_func.sdc _shift.sdc} $sdc_func]
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $eco_hold_margin -max_passes 200
read_sdc $sdc_func
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin $routed_setup_margin -max_passes 200
report_worst_slack -max
report_worst_slack -min
foreach object $held {
  $object setDoNotTouch 0
}

# only new and resized cells of the patch move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the nets whose pins were added, resized or moved lose their wires; the rest keep the wires of this route
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [dict size $touched] nets with changed pins"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
global_connect

# should the incremental start stop on a pin without an access point again (DRT-1231), every wire is taken up
# and the whole top is routed from the guides, as in the route stage
if {[dict size $touched] > 0} {
  if {[catch {detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 24 -or_seed 1 -verbose 1} message]} {
    puts "eco: the incremental route stopped ($message); every wire is taken up"
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 24 -or_seed 1 -verbose 1
  }
  set rounds 0
  while {[check_antennas] && $rounds < 2} {
    repair_antennas -ratio_margin 30
    detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 24 -or_seed 1 -verbose 1
    incr rounds
  }
}
check_antennas -report_file $out/eco_antennas.rpt
global_connect
write_db $out/eco_repaired.odb.partial
file rename -force $out/eco_repaired.odb.partial $out/eco_repaired.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/eco_repaired.spef
foreach corner $corners {
  read_spef -corner $corner $out/eco_repaired.spef
}
source flow/lib/reports.tcl
report_stage eco_repaired
