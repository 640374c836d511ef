# only the nets whose pins changed lose their wires; every other wire stays as routed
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
