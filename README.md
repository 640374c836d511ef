# freising-hpt

The receive high-order path pointer processor and overhead terminator for one
channelized STS-768 line, on ASAP7. It takes the line from the client PHY as
eight 16-bit lanes at 311.04 MHz, aligns and descrambles them, interprets the
H1/H2/H3 pointers of all 768 STS-1 channels and hands the payload to the OTN
mapper as a 64-bit byte-interleaved bus at 1.0625 GHz, each byte with SPE, J1
and path AIS marks. A path monitor checks the J1 trace, C2, G1 and B3 of every
channel and is read through a daisy-chained register ring.

The design has two levels. The lane partition `hpt_lane` (framer, elastic
buffer, deskew, descrambler, pointer interpreter on a 128x64 register file,
SPE marker, B3, overhead holding, registers) is hardened once and placed eight
times in the top `hpt_top`, which holds the alignment control, the path
monitor with its twelve SRAMs, the register ring node and the output stage.
The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and `doc/design_review.rst` lists the faults found in the
plan with the run that covers each.

![hpt_lane routed](doc/hpt_lane_routed.png)

The picture is the routed partition, drawn from its final database with each
unit's cells in a colour of their own: the four bands of per-channel B3
(blue) and overhead holding (olive) registers with their clock gates (red) in
the north, the pointer logic (grey) around the SRAM at the east edge, and the
framer, elastic buffer, deskew and descrambler (brown, purple, green, orange)
by the lane and core pins on the south edge. `doc/hpt_top_routed.png` shows
the routed top of commit 2c7b4ab the same way: the eight partitions in two rows, the top's own
logic in the central channel, the path monitor (purple) in the two logic
columns of the bank region between its twelve memories, the ring node (cyan)
at the north end and the output stage (green) along the mapper pins.
`make pictures` draws both levels from their final databases.

**Status: not signed off.** The second floorplan is built: the partition is
86.4 um by 103.14 um with every pin on the edge that faces the top's central
channel, and the top puts the eight partitions in two rows of four with the
bank region east, 454.0 um by 221.7 um (2.05:1) at 52.2% of both levels.

The top is routed on this floorplan (`runs/2026-12-25-top-routed.rst`). Its
global route had been held back by the scan stitching, whose chains ran
across the bank region in the order of x alone; sorted by band, the top's
scan wiring fell from 112,914 um to 7,816 um and the stage met timing with
no overflow (`runs/2026-12-25-scan-order.rst`). The build of commit d0fff4a
had a whole `signoff run`; the build of commit 2c7b4ab, which puts a row
between memories stacked in a column, routes with no violation and meets
setup in every mode and corner in its sign-off run of the layout and timing
checks. Both sit on the partition of commit 762cc6b. The top still misses
hold in scan shift by 41.3 ps on lane inputs, whose shift budget counts from
the ideal clock edge at the top, slew on 26 pins of the mapper bus and of
shift hold buffers, and a buffer on 237 ports over the partitions. The Gray
buses (all 16 within bound) and the latency (7 cycles in every lane) pass on
the assembled design; the clock tree across both levels reaches 592.3 ps but
spreads 143.0 ps.

The partition's last whole sign-off run (flow of commit 762cc6b) missed
setup by 61.6 ps behind the overhead holding unit's channel select and the
port registers' clock skew by 2.8 ps. A build on the flow of commit 9a429dc
met both in a sign-off run of slack, clocks, electrical and drc: setup
+4.3 ps, port skew 16.4 ps, and 41.6 ps of register spread inside
(`runs/2026-12-25-partition-select-tree.rst`). The flow on main adds the new
scan order to it, and has not yet been built. The RTL is frozen at commit
559074f. Every miss stands in `signoff/pending`.

## Targets and results

At the slow corner (SS 0.63 V 100 C) with 5% OCV and the specification's
uncertainties unless a corner is named. Partition figures come from its last
whole sign-off run (flow of commit 762cc6b) or, where marked B, from the build
on the flow of commit 9a429dc, which had a sign-off run of slack, clocks,
electrical and drc alone. Top figures come from the build of commit 2c7b4ab,
which had a sign-off run of placement, grid, parasitics, electrical, slack,
routing, clocks, lvs, ir and drc, or, where marked W, from the whole sign-off
run of the build of commit d0fff4a; both sit on the partition of commit
762cc6b. The checks across the hierarchy read the sign-off runs of that
partition and of the top of commit d0fff4a. Figures that rest on the
typical-only SRAM views are estimates.

| target | limit | hpt_lane | hpt_top | source |
|---|---|---|---|---|
| setup, every clock and mode | 0 ps | B: met, worst +4.3 ps; -61.6 ps in the whole run (the overhead holding unit's channel select) | met in every mode and corner, worst +9.0 ps; W: -5.7 ps on 4 endpoints | sign-off `slack` |
| hold, every clock and mode | 0 ps at SS, TT and FF | B: met, +8.4 ps at FF | shift: -41.3 ps at FF on 14 lane inputs, -40.8 ps at SS, -37.8 ps at TT; func met | sign-off `slack` |
| slew, capacitance | 320 ps | B: met | 26 pins over, worst 381.8 ps (mapper bus and shift hold buffers) | sign-off `electrical` |
| port buffers | every port | met | 237 ports over the partitions without one | sign-off `electrical` |
| clock slew, port skew | 60 ps at TT; 5% of the period | B: met, port skew 16.4 ps | met, clock slew 45.6 ps, port skew 24.0 ps | sign-off `clocks` |
| global route | no overflow | 0 | 0 | route logs |
| detailed route | no violations | 0, and 0 after the ECO reroute | 0 from the fifth pass, and 0 after the ECO reroute; W: 8 M4 markers at memory joints | route logs, sign-off `routing` |
| DRC, LVS | clean | B: drc pass (36 of 99 windows drawn); lvs pass | drc pass (212 of 1,058 windows drawn, no marker outside the rules that stock blocks break), and in W; lvs pass | sign-off `drc`, `lvs` |
| gate-level benches | all pass | 18 of 18 | W: 18 of 18 | sign-off `gatesim` |
| equivalence, RTL comparison | proved | pass, pass | W: pass, pass | sign-off `equiv`, `rtl` |
| cells, synthesized | plan 24,000 a partition, 11,000 top own | 28,242 (with 701 inferred clock gates); B: 33,862 final | 16,536 own, 20,633 final | sign-off `size`; stage reports |
| utilization | 54% partition, 52% top | 53.7% placed | 52.2% of both levels placed | `scripts/check_floorplan.tcl` |
| outline | top about 2:1 | 86.4 by 103.14 um core | 454.0 by 221.7 um core, 2.05:1 | `scripts/check_floorplan.tcl` |
| die area | 11,300 um2, 120,000 um2 | 9,325 um2 | 103,580 um2 (458.35 by 225.99 um) | sign-off `goals`; floorplan |
| SLVT share | at most 25% | 0.4% | 0.7% of both levels placed | `scripts/check_floorplan.tcl` |
| core_clk insertion and skew | 595 ps, 100 ps across both levels | B: register spread 41.6 ps inside (325.2 to 366.8 ps); 96 ps in the whole run's build | 449.3 to 592.3 ps across both levels, 143.0 ps of skew | `scripts/clock_tree.tcl`; `clock_latency.rpt` |
| lane clock insertion and skew | 350 ps, 80 ps | mean 137.5 ps inside | 221.9 to 308.6 ps, at most 11.5 ps of skew | `scripts/clock_tree.tcl` |
| static IR drop | 1.0% / 2.0% of the 3% | 0.89% VDD, 0.37% VSS | 1.21% VDD, 1.23% VSS (feed points regenerated at ef585f9) | sign-off `ir` |
| power, workload | | 16.2 mW | W: 196.4 mW at TT, 187.7 mW of it the memories' Liberty figures (estimate) | sign-off `power` |
| throughput (`bench_line_gbps`) | at least 39.8 Gb/s | 39.816 | 39.816 | `test=workload` |
| coverage, lines / branches | 90% | 99.5% / 96.7% | W: 99.1% / 97.3% | sign-off `coverage`, CI |
| mutants, all / control | 26 of 30, 14 of 20 | 30, 18 | W: 27, 16 | sign-off `mutants` |
| exit test | 100,000 cycles, 24 bytes of skew | 91,905 cycles, 24.06 bytes, pass on the RTL | | `test=exit`, `tb/README.rst` |
| scan chains | at most 400 flops, shift simulation | 24 chains, 6,696 flops, pass on the final database | 204 chains across both levels, 56,935 flops, pass on the final databases (top of 2c7b4ab) | `scripts/scan_shift.sh` |
| four-state reset | no unknown control output | 9 outputs, pass on the final database | 77 control outputs known in 3,999 core cycles after reset, pass on the final databases (top of 2c7b4ab) | `scripts/four_state.sh` |
| Gray pointer buses | 600 ps, 150 ps of spread | | pass, all 16 at 85.2 to 115.1 ps, 29.4 ps of spread | `scripts/gray_bus.tcl` |
| latency, deskew to mapper pin | 10 cycles, equal in every lane | | 7 cycles in every lane | `scripts/latency.tcl` |
| flat timing | 0 ps | | setup -61.6 ps (the partition's own path), shift hold -44.6 ps at FF on lane inputs | `scripts/flat_timing.tcl` |

## Use

The tools are the ones installed on the machine: Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, and
`signoff`, the sign-off command, which the project needs and does not
contain. The kit is ASAP7 from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make ci` |
| `make ci` | sign-off's source, bench and coverage checks on both levels and the mutation check at the top, `hpt_lane` through global placement with the flow's own checks, early sign-off of both levels, the floorplan and scan check, and the failure of each own check on its bad input |
| `make place`, `make final` | both levels to placement, or through clock tree, global and detailed routing and the ECO stage to GDS |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level, then `make own-checks` |
| `make own-checks` | flat timing across the hierarchy, the Gray-bus, clock-tree and latency scripts, the layout checks, the scan shift and four-state simulations, and every own check on its bad inputs |
| `make views RUN=<sign-off run>` | the hand-off views of both levels in `build/views`: GDS, LEF, Liberty and SPEF a corner, netlist, SDC of each mode, the pin table and a manifest naming the commit and run |
| `make pictures` | layout pictures of both levels from their GDS |
| `make -C model` | regenerates the run inputs in `tests/cases` from the reference model |

Every stage writes its database under `build/<level>/` and is rebuilt only
when the content of its inputs changes. `ABSTRACT_SOURCE=cts` gives the top
the partition's views from its clock-tree database, for trials before the
partition is routed.

## Open

Every item below is also a row of `signoff/pending`, with its figure.

- Neither level has a whole sign-off run on the flow now on main. The top's
  whole run is that of commit d0fff4a; the build of commit 2c7b4ab had the
  layout and timing checks alone; both sit on the partition of commit
  762cc6b. The partition's select tree and tree trim (commit 9a429dc) and
  the new scan order were built separately or not yet.
- Hold in scan shift on the lane inputs: -41.3 ps at FF in the top's
  sign-off run, -44.6 ps in flat timing. At the top the shift budget of a
  lane input counts from the ideal clock edge, because the top has no
  register of a lane clock of its own, while the partition counts the same
  budget from its lane registers, about 64 ps later at FF. The hold repair
  put about 600 buffers on wires over the south row and stopped.
- Slew: 26 pins up to 381.8 ps, on the mapper bus wire of about 210 um from
  the central channel to the output strip, which passes the 2.16 um gap east
  of column 3 with no row for a repeater, and on shift hold buffers.
- 237 ports over the partitions have no port buffer, since the placement
  stage removes buffers that no row near the pin can take.
- The clock tree across both levels spreads 143.0 ps against 100 ps: the
  partition's registers spread 96 ps inside in that build and the top's own
  sinks arrive up to 592.3 ps. The partition of commit 9a429dc spreads
  41.6 ps and has not been assembled.
- The ECO stage takes up every wire and routes the top again (50 minutes),
  and its reroute undoes part of its own repairs: in the build of commit
  d0fff4a a setup repair to +0.0 ps ended at -5.7 ps. The ECO stage now
  keeps 15 ps of setup margin (commit 9a429dc), not yet built at the top.
- The hand-off views, the exit test on the final netlists and release 1.0
  wait for a top that passes on the current flow.
