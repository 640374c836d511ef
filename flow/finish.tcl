source flow/lib/load.tcl
read_db $out/$::env(INPUT)
set block [ord::get_db_block]

# fill of each threshold voltage, since the placer fills a gap with the implant of the cells beside it
set fillers {}
foreach tag {R L SL} {
  foreach master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${master}_ASAP7_75t_$tag
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
write_db $out/final.odb.partial
file rename -force $out/final.odb.partial $out/final.odb

# physical-only cells stay out of the netlist; the routing blockages out of the DEF that is streamed
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/final.v
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $out/final.def

set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
# extraction fills only the database: the timer sees the wires once the SPEF is read back, and the
# latency that the top's tree allows for counts them
read_spef $out/final.spef

# the clock's arrival at the registers, which the top's tree allows for
source flow/lib/clock.tcl
write_clock_latency $out/clock_latency.rpt
