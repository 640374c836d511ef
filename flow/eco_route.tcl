source flow/lib/load.tcl
source eco/setup.tcl
read_db $out/eco_placed.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# every wire taken up, the guides kept: the router then starts as in the released flow. The released wires
# beside the new cells stopped three incremental routes with DRT-1231 (runs/ record of the ECO)
if {$eco_reroute eq "all"} {
  set taken 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  puts "eco: wires of $taken nets taken up"
}

detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 24 -or_seed 1 -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 2} {
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 24 -or_seed 1 -verbose 1
  incr rounds
}
check_antennas -report_file $out/eco_antennas.rpt
global_connect
write_db $out/eco_routed.odb.partial
file rename -force $out/eco_routed.odb.partial $out/eco_routed.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/eco_routed.spef
foreach corner $corners {
  read_spef -corner $corner $out/eco_routed.spef
}
source flow/lib/reports.tcl
report_stage eco_routed
