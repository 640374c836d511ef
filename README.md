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

![hpt_top routed](doc/hpt_top_routed.png)

**Status: not signed off.** Both levels are routed to GDS and have had a
whole `signoff run` (`runs/2026-12-24-signoff-runs.rst`). The partition is
129.6 um wide, the width at which it routes, which makes the top 12.2:1
instead of about 2:1 and leaves it at 42.3% utilization instead of 52%. The
RTL is frozen at commit 559074f. Every miss stands in `signoff/pending`. The
picture shows the routed top, with the eight partitions in a row and the
monitor's memories at the east end.

## Targets and results

Figures from the runs named in `runs/README.rst`, at the slow corner
(SS 0.63 V 100 C) with 5% OCV and the specification's uncertainties, RTL of
commit 559074f, flow of commit 907e09e for the partition and 4e6fe57 for
the top. Figures that rest on the typical-only SRAM views are estimates.

| target | limit | hpt_lane | hpt_top | source |
|---|---|---|---|---|
| setup, every clock | 0 ps | +11 ps | -47.0 ps (31 endpoints, `ev_ready` across the row) | sign-off `slack` |
| hold, every clock | 0 ps at SS, TT and FF | -11.9 ps at FF (19 endpoints) | -5.2 ps at FF; -47 ps in shift on 128 lane inputs | sign-off `slack` |
| slew | 320 ps | 37 pins up to 356 ps | 47 pins up to 445 ps | sign-off `electrical` |
| detailed route | no violations | 0 | 3 M4 spacing at memory pins | route and ECO logs |
| DRC, LVS, antennas | clean | pass | pass | sign-off `drc`, `lvs`, `antenna` |
| gate-level benches | all pass | 18 of 18 | 18 of 18 | sign-off `gatesim` |
| cells, synthesized | plan 24,000 a partition, 11,000 top own; ceiling 48,000 / 22,000 | 41,089 (5,031 um2) | 16,536 own | `build/<level>/synth_stat.rpt` |
| cells, final | | 39,741 | 21,954 own | ECO stage reports |
| utilization | 54% partition, 52% top | 54.7% | 44.9% of both levels in the final layout, 42.3% at the floorplan (missed) | `scripts/check_floorplan.tcl` |
| top outline | about 2:1 | 129.6 by 82.9 um core | 1,289.1 by 105.8 um, 12.2:1 (missed) | `runs/2026-12-24-partition-routing.rst` |
| SLVT share | at most 25% of instances | 0.3% | 8.2% of its own | ECO stage reports |
| core_clk insertion and skew, both levels | 595 ps, 100 ps | 161 to 257 ps inside | 586 to 776 ps, 189.6 ps of skew (missed) | `scripts/clock_tree.tcl` |
| lane clock insertion and skew | 350 ps, 80 ps | 78 to 79 ps inside | 112 to 126 ps, 13 ps of skew | same |
| Gray pointer buses | 600 ps, 150 ps spread | all 16 within bound: at most 150.9 ps, 63.0 ps spread, assembled design | | `scripts/gray_bus.tcl` on the sign-off netlists and SPEF |
| deskew output to mapper pin | at most 10 cycles, equal in all lanes | 7 cycles in every lane, assembled design | | `scripts/latency.tcl` |
| flat timing across the hierarchy | 0 ps | setup -314.3 ps, hold -34.6 ps (missed), assembled design | | `scripts/flat_timing.tcl` |
| throughput (`bench_line_gbps`) | at least 39.8 Gb/s | 39.816 | 39.816 | `test=workload` |
| coverage, lines / branches | 90% | 99.5% / 96.7% | 99.1% / 97.3% | CI |
| mutants, all / control | 26 of 30, 14 of 20 | 23, 12 (missed) | 26, 15 | `runs/2026-12-24-mutants.rst` |
| scan chains | at most 400 flops, shift simulation | 24 chains, pass on the final database | 204 chains (56,935 flops), pass on the final databases | `scripts/scan_shift.sh` |
| four-state reset | no unknown control output | 9 outputs, pass on the final database | 77 outputs, pass on the final databases | `scripts/four_state.sh` |
| static IR drop | 1.0% / 2.0% of the 3% | 0.97% VDD, 0.69% VSS | 1.84% VDD, 1.85% VSS | sign-off `ir` |
| power, workload | | 14.1 mW | 181.4 mW | sign-off `power` |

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
| `make views` | the hand-off views of both levels in `build/views` (GDS, LEF, Liberty a corner, netlist, SPEF, SDC of each mode) |
| `make pictures` | layout pictures of both levels from their GDS |
| `make -C model` | regenerates the run inputs in `tests/cases` from the reference model |

Every stage writes its database under `build/<level>/` and is rebuilt only
when the content of its inputs changes. `ABSTRACT_SOURCE=cts` gives the top
the partition's views from its clock-tree database, for trials before the
partition is routed.

## Open

Every item below is also a row of `signoff/pending`, with its figure.

- The partition routes only at 129.6 um by 82.9 um, since its wiring runs
  mostly north to south. The top is therefore 12.2:1 instead of about 2:1,
  at 42.3% utilization of both levels instead of 52%.
- `core_clk` reaches the flops of both levels at 586 to 776 ps with 190 ps of
  skew, against 595 ps and 100 ps: the trunk crosses a 1,289 um row.
- Timing at the top: -47 ps of setup on the event-ready wires that cross the
  row, hold misses of up to 47 ps on the lane inputs in shift mode, 47 slew
  and 28 clock-slew misses, and 3 M4 spacing violations at memory pins.
  Flat timing across both levels disagrees with the top's view of the
  partition on the alignment status path by about 270 ps, for a reason not
  yet found.
- The partition has 37 slew misses and hold misses of up to 12 ps at FF, and
  its own mutation draw catches 23 of 30 and 12 of 20.
- The partition synthesizes to 41,089 cells, not the planned 24,000.
- Each bank's path-state memory leaves a plain channel of 19.29 um beside it,
  against 12 um.
