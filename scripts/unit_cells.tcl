yosys -import
package require json

set out $::env(OUT)
source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl

set design_file [open designs/$design.json]
set rtl_files {}
foreach file [dict get [json::json2dict [read $design_file]] files] {
  if {![string match rtl/macros/* $file]} {
    lappend rtl_files $file
  }
}
close $design_file

# kit cells and macros as black boxes
foreach lib [cell_libs slow $synth_vt] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set blackboxes {}
foreach macro [concat $macros $block_macros] {
  read_liberty -overwrite -setattr liberty_cell -lib [macro_lib $macro]
  lappend blackboxes --blackboxed-module $macro
}
foreach name $block_stubs {
  lappend blackboxes --blackboxed-module $name
}

# generic gates with every unit kept, to share the size out by unit; the flow's flat mapping differs
# DESKEW_DEPTH, if given, sizes the partition's deskew for comparison; the build keeps the RTL's 32
set parameters {}
if {[info exists ::env(DESKEW_DEPTH)] && $::env(DESKEW_DEPTH) ne ""} {
  lappend parameters -G DESKEW_DEPTH=$::env(DESKEW_DEPTH)
}
read_slang --keep-hierarchy --top $design --ignore-assertions {*}$parameters {*}$blackboxes {*}$rtl_files
hierarchy -check -top $design
synth -top $design
tee -o $out/unit_cells$::env(SUFFIX).rpt stat
