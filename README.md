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
the routed top the same way: the eight partitions in two rows, the top's own
logic in the central channel, the path monitor (purple) in the two logic
columns of the bank region between its twelve memories, the ring node (cyan)
at the north end and the output stage (green) along the mapper pins.
`make pictures` draws both levels from their final databases.

**Status: not signed off.** The second floorplan is built: the partition is
86.4 um by 103.14 um with every pin on the edge that faces the top's central
channel, and the top puts the eight partitions in two rows of four with the
bank region east, 454.0 um by 221.7 um (2.05:1) at 52.2% of both levels.

The top is routed and had its first whole `signoff run` on this floorplan
(top of commit d0fff4a on the partition of commit 762cc6b,
`runs/2026-12-25-top-routed.rst`). Its global route had been held back by
the scan stitching, whose chains ran across the bank region in the order of
x alone; sorted by band, the top's scan wiring fell from 112,914 um to
7,816 um and the stage met timing with no overflow
(`runs/2026-12-25-scan-order.rst`). The run misses setup by 5.7 ps on four
endpoints, hold in scan shift by 37.7 ps on lane inputs, whose shift budget
counts from the ideal clock edge at the top, slew on 31 pins of the mapper
bus, a buffer on 237 ports over the partitions, and eight M4 spacing markers
where two memories of a column abut. The markers are gone in a build of the
next floorplan, which puts a row between stacked memories (commit 2c7b4ab,
detailed route 0 violations). The Gray buses (all 16 within bound) and the
latency (7 cycles in every lane) pass on the assembled design; the clock
tree across both levels reaches 592.3 ps but spreads 143.0 ps.

The partition's last whole sign-off run (flow of commit 762cc6b) missed
setup by 61.6 ps behind the overhead holding unit's channel select and the
port registers' clock skew by 2.8 ps. A build on the flow of commit 9a429dc
met both in a sign-off run of slack, clocks, electrical and drc: setup
+4.3 ps, port skew 16.4 ps, and 41.6 ps of register spread inside
(`runs/2026-12-25-partition-select-tree.rst`). The flow on main adds the new
scan order to it, and has not yet been built. The RTL is frozen at commit
559074f. Every miss stands in `signoff/pending`.

## Targets and results

Partition figures from its whole sign-off run on the flow of commit 762cc6b
(the partition rebuilt from synthesis), at the slow corner (SS 0.63 V
100 C) with 5% OCV and the specification's uncertainties. Top figures from
the two-row build of commit 9e813ff, or, where marked as a trial, from the
global route trials of commits 762cc6b to 769bdce on the partition's tree
views. Figures that rest on the
typical-only SRAM views are estimates.

| target | limit | hpt_lane | hpt_top | source |
|---|---|---|---|---|
| setup, every clock and mode | 0 ps | -61.6 ps func SS on 37 endpoints (the overhead holding unit's channel select); met at TT, FF and in shift | -218.1 ps at global route (trial on the partition's tree views; -16.0 ps in the second build) | sign-off `slack`; `global_route.rpt` |
| hold, every clock and mode | 0 ps at SS, TT and FF | met, worst +7.4 ps at FF | not run on this floorplan | sign-off `slack` |
| slew, capacitance | 320 ps | met (worst 313 ps) | not run | sign-off `electrical` |
| clock slew | 60 ps at TT | met (27.5 ps) | not run | sign-off `clocks` |
| global route | no overflow | 0 | 0 before the repairs, 13 congested gcells after them (trial) | route logs |
| detailed route | no violations | 0, and 0 after the ECO reroute | with every track offered 6,194 after seven passes, when it was stopped; with the layer reductions 739 after three passes (trial) | route logs |
| DRC, LVS | clean | pass | not run | sign-off `drc`, `lvs` |
| gate-level benches | all pass | 18 of 18 | not run | sign-off `gatesim` |
| equivalence, RTL comparison | proved | pass, pass | not run | sign-off `equiv`, `rtl` |
| cells, synthesized | plan 24,000 a partition, 11,000 top own | 28,242 (with 701 inferred clock gates), 33,478 placed | 16,536 own | sign-off `size` |
| utilization | 54% partition, 52% top | 53.7% placed | 52.2% of both levels placed | `scripts/check_floorplan.tcl` |
| outline | top about 2:1 | 86.4 by 103.14 um core | 454.0 by 221.7 um core, 2.05:1 | `scripts/check_floorplan.tcl` |
| die area | 11,300 um2, 120,000 um2 | 9,325 um2 | 103,580 um2 (458.35 by 225.99 um) | sign-off `goals`; floorplan |
| SLVT share | at most 25% | 0.4% | 0.7% of both levels placed | `scripts/check_floorplan.tcl` |
| core_clk insertion and skew | 595 ps, 100 ps across both levels | mean 303.6 ps inside, 90.0 ps of skew; port registers 49.9 ps from the mean against 47.05 ps | partition pins 240.8 ps, own registers 545.6 to 590.2 ps after the tree, so 520 to 600 ps in all (placement estimate) | sign-off `clocks`; `clock_latency.rpt` |
| lane clock insertion and skew | 350 ps, 80 ps | mean 137.5 ps inside | 90 to 115 ps to the partition pins | same |
| static IR drop | 1.0% / 2.0% of the 3% | 0.89% VDD, 0.37% VSS | not run | sign-off `ir` |
| power, workload | | 16.2 mW | not run | sign-off `power` |
| throughput (`bench_line_gbps`) | at least 39.8 Gb/s | 39.816 | 39.816 | `test=workload` |
| coverage, lines / branches | 90% | 99.5% / 96.7% | 99.1% / 97.3% | sign-off `coverage`, CI |
| mutants, all / control | 26 of 30, 14 of 20 | 30, 18 | 27, 16 | sign-off `mutants` |
| exit test | 100,000 cycles, 24 bytes of skew | 91,905 cycles, 24.06 bytes, pass on the RTL | | `test=exit`, `tb/README.rst` |
| scan chains | at most 400 flops, shift simulation | 24 chains, 6,696 flops, pass on the final database | not run on this floorplan | `scripts/scan_shift.sh` |
| four-state reset | no unknown control output | 9 outputs, pass on the final database | not run on this floorplan | `scripts/four_state.sh` |
| Gray pointer buses, latency, flat timing | 600 ps / 150 ps; 10 cycles; 0 ps | need the routed top | | `scripts/gray_bus.tcl`, `latency.tcl`, `flat_timing.tcl` |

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

- The top misses timing at global route on the two-row floorplan (setup
  -218.1 ps, hold -22.6 ps at FF). The slew repair buffers long wires at
  their Steiner points, and 601 of its 1,066 buffers stand over a partition
  or a memory, where no row is; legalized up to 105 um away, they leave
  their wires long, and after a second full route they crowd M6 over the
  bank 0 memory column (5,056 overflows). The hold repair stops at the bank
  memories' data inputs (`RSZ-0064`). With every track offered the detailed
  route did not converge in the bank region's logic columns; with the layer
  reductions a three-pass trial fell to 739 violations (12,214 and 2,440
  before), 448 of them in the west logic column
  (`runs/2026-12-24-two-row-build.rst`, `runs/2026-12-24-top-logic-columns.rst`).
  Everything that needs the routed top is therefore open: its sign-off run,
  the hierarchy's clock tree, flat timing, the Gray-bus and latency scripts,
  and the hand-off views of the top.
- The partition misses setup by 61.6 ps on the overhead holding unit's
  snapshot registers, behind the 96-way channel select of
  `scan_channel_q[1]`, whose buffer tree the ECO stage cannot repair on the
  routed database (`RSZ-0074`).
- The partition's port registers take `core_clk` up to 49.9 ps from their
  mean, against 5% of the period (47.05 ps), and its registers spread 96 ps
  at the tree (275.7 to 372.1 ps) against a 60 ps share. A clock trim in the
  ECO stage was tried and dropped (`runs/2026-12-24-partition-clock-trim.rst`).
