source flow/lib/load.tcl
read_db $out/wires.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
source $platform_dir/setRC.tcl
foreach corner $corners {
  read_spef -corner $corner $out/wires.spef
}

# hold after the wire stage's reroute, which the detailed router may widen to neighbouring nets: the first cell
# of each data path under the margin that has a faster flavour, the launching register included, is swapped in
# place to its RVT twin, which keeps its footprint and pins, so no wire changes. Only near misses are taken (down
# to -20 ps), and a path with no such cell is left for sign-off to report. The margin covers flat timing, which
# read 2.9 ps less hold than this stage on the path that it mended with 3 ps
set hold_margin 6.0
set swapped {}
foreach mode {func shift} {
  read_sdc [string map [list _func.sdc _$mode.sdc] $sdc_func]
  set_propagated_clock [all_clocks]
  for {set round 0} {$round < 10} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_min -20.0 -slack_max $hold_margin -group_path_count 200]
    if {![llength $ends]} {
      break
    }
    set this_round 0
    foreach path_end $ends {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> cell vt]} {
          continue
        }
        set twin [[ord::get_db] findMaster ${cell}_ASAP7_75t_R]
        if {$twin ne "NULL" && [$inst getName] ni $swapped} {
          $inst swapMaster $twin
          lappend swapped [$inst getName]
          incr this_round
          break
        }
      }
    }
    if {!$this_round} {
      break
    }
  }
  puts "hold_swap: $mode, worst hold [format %.2f [sta::worst_slack -min]] ps after [llength $swapped] swaps in all"
  puts "hold_swap: $mode, worst setup [format %.2f [sta::worst_slack -max]] ps"
}
puts "hold_swap: [llength $swapped] cells swapped to RVT: $swapped"

write_db $out/hold_swap.odb.partial
file rename -force $out/hold_swap.odb.partial $out/hold_swap.odb
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source flow/lib/reports.tcl
report_stage hold_swap
