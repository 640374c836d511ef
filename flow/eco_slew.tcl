source flow/lib/load.tcl
read_db $out/eco_repaired.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $out/eco_repaired.spef
}

# a driver whose net reaches the slew target takes the SLVT flavour of its cell in place, so that nothing is placed
# or routed again. The whole reroute left released nets up to 0.7 ps over the limit, and a released register whose
# net the patch had loaded stood at 325 ps once its new loads were behind a buffer
set swapped {}
for {set round 0} {$round < 3} {incr round} {
  set this_round {}
  foreach pin [get_pins -of_objects [get_cells *]] {
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) < $eco_slew_target} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> cell vt] || $inst in $this_round} {
      continue
    }
    set faster [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
    if {$faster ne "NULL"} {
      $inst swapMaster $faster
      lappend this_round $inst
    }
  }
  if {![llength $this_round]} {
    break
  }
  lappend swapped {*}$this_round
}
puts "eco: [llength $swapped] drivers to their SLVT flavour: [lmap inst $swapped {$inst getName}]"

write_db $out/eco.odb.partial
file rename -force $out/eco.odb.partial $out/eco.odb
source flow/lib/reports.tcl
report_stage eco
