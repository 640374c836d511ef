# repairs after the patch: margins under the released top's own slack (setup +15.5 ps, hold +8.5 ps at the fast
# corner), so that they take the new paths and leave the released ones alone
set eco_setup_margin 5
set eco_hold_margin 5

# registers whose cones are copied as well, unchanged in function: resynthesis gives the trace CRC's XOR trees
# another structure, and the equivalence of the ECO netlist with the patched netlist is then undecided on them
set eco_also_copied {*.crc_q*}

# the wires taken up before the detailed route: "changed", those of every net whose pins changed or were added,
# or "all", every wire with the guides kept. An incremental route on the released wires stopped four times on
# released nets that the patch does not touch (DRT-1231), so every wire is taken up
set eco_reroute all
