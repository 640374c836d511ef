# only the nets whose pins changed lose their wires. Every other net keeps its routing, which the router reads
# back and leaves in place in its first passes; later passes may move a kept wire where a new one meets it
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion

if {[dict size $touched] > 0} {
  global_connect
  detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 24 -or_seed 1 -verbose 1
  set rounds 0
  while {[check_antennas] && $rounds < 1} {
    repair_antennas -ratio_margin 30
    detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 24 -or_seed 1 -verbose 1
    incr rounds
  }
}
