set design hpt_lane
set threads 5

# synthesis: the first threshold voltage named gives the flops and the clock buffers; SLVT is left to repair, which keeps it under a quarter of the cells
set synth_vt {LVT RVT}
set synth_period 941
set register_copies {}
# clock gates inferred from register enables, for groups of at least this many flops (0: none)
set infer_gate_size 4
set macros {fakeregfile_128x64}
set block_stubs {}
set block_parameters {}
set block_macros {}

# physical views
set flow_vt {LVT RVT SLVT}
set block_lefs {}
set block_views {}
set sdc_func constraints/hpt_lane_func.sdc

# floorplan: width from the vertical routing, height from the cell area. Vertical demand grows with the height:
# with the M2 and M3 tracks that the detailed router loses held back, 97.2 um by 110 um left 61,191 global-route
# overflows and 97.2 um by 136 um at 44% left 92,878, while 129.6 um by 83 um routes with none (runs/)
set utilization 0.54
set core_width 86.4
set core_margin 1.08
set top_layer M6

# global routing: tracks held back on the layers where the detailed router loses them to pin access and
# cut spacing, most on M3, so that vertical demand moves up to M5, which carries no pins
set layer_adjustments {M2 0.25 M3 0.35 M4 0.15 M5 0.0 M6 0.0}

# scan: chain numbers of each clock, as the scan ports are numbered
set scan_chains {lane_clk {0} core_clk {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23}}
set scan_max_length 400
set synchronizer_first_stages {*.stage_q[0]* *.first_q*}

# placement: spread evenly, since the vertical layers overflowed where the cells stood at 62% in the middle band
set place_density 0.55
# the channel selects of the read-out multiplexers reach up to 3,656 pins. Left to slew repair alone, one of
# their buffers drove 119 loads, whose routed wire added 130 ps (runs/)
set place_max_fanout 32
set select_tree_loads 200
# per-channel registers of the B3 and overhead holding units in bands of columns, a channel a column
# (flow/hpt_lane/placement.tcl); 0 leaves them to the placer
set array_bands 4
set array_pitch 2.592
set array_gap_rows 16
set array_margin 1.08
