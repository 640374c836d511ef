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

The picture is the routed partition of release 1.0, drawn from its final database with each
unit's cells in a colour of their own: the four bands of per-channel B3
(blue) and overhead holding (olive) registers with their clock gates (red) in
the north, the pointer logic (grey) around the SRAM at the east edge, and the
framer, elastic buffer, deskew and descrambler (brown, purple, green, orange)
by the lane and core pins on the south edge. `doc/hpt_top_routed.png` shows
the routed top of release 1.0 the same way: the eight partitions in two rows, the top's own
logic in the central channel, the path monitor (purple) in the two logic
columns of the bank region between its twelve memories, the ring node (cyan)
at the north end and the output stage (green) along the mapper pins.
`make pictures` draws both levels from their final databases.

**Status: signed off, release 1.0.1 (tag `v1.0.1`).** `signoff run
--release` gave SIGNOFF PASS at both levels with the locked limits judged
(`lock` passed), 29 checks passed at the partition and 30 at the top, on
the databases of the release run of commit c085eb6 and the sign-off
configuration of commit 943b49c (`runs/2026-12-26-release-bars.rst`). That
release run, `make signoff` from a clean checkout, rebuilt both levels from
synthesis with RTL frozen at commit 559074f, passed every own check, and
reproduced the earlier signed-off builds (`runs/2026-12-26-release.rst`).
Release 1.0.1 takes the measured size into the specification and leaves
nothing open in `signoff/pending`. The release note is `doc/release.rst`.
The partition is 86.4 um by 103.14 um with
every pin on the edge that faces the top's central channel. The top puts the
eight partitions in two rows of four with the bank region east, 457.5 um by
221.7 um (2.06:1) at 52.2% of both levels.

The top's port wires over the partitions cross them on M7, where the router
had sent them down the narrow corridors beside the partitions on M3 and M5,
and no pin is over the 320 ps slew limit (worst 317.1 ps). Setup and hold
are met in both modes at every corner (+15.5 ps, +8.5 ps at FF), the static
drop is 0.97%, and the clock-tree script reads core_clk at 482.2 to
537.9 ps over every register and memory of both levels, 55.7 ps of skew.
Flat timing, the Gray buses, the latency, the scan shift and four-state
simulations and the floorplan script pass across the hierarchy.

### Release 1.1, block error counting

Release 1.1 adds block error counting (`PM_CONTROL`, in `doc/interface.rst`)
as an ECO on the routed top of release 1.0.1; the partition, its views and
its sign-off are those of release 1.0.1. The RTL, model and testbench change
is one patch, `eco/block_count.patch`, which make applies to a copy of the
sources, so the released RTL and flow still build release 1.0.1 with the
same netlists. `make eco-final` synthesizes the patched top, copies the cones
of the 82 changed and new registers into the released top's final database,
places and repairs them with every released cell held, routes the top again
and repairs on the routed wires (plan, section Block error counting).

**Status: release bars passed, release run to come.** `signoff run
signoff/hpt_top_eco.toml --release` of commit 11574ef gave SIGNOFF PASS (31
checks passed, `lock`, `frozen`, `equiv`, `mutants`, `drc` and `lvs` among
them) on the ECO database that `make eco-final` built from the release
build, and the ECO's own checks pass on that run and database
(`runs/2026-12-26-eco-block-count.rst`). Release 1.1 is signed off once the
release run, `make signoff` from a clean checkout, which rebuilds release
1.0.1 and then the ECO, has passed; the tag `v1.1` follows it. The first
such run, of commit 11574ef, rebuilt release 1.0.1 byte for byte, passed the
release bars at both levels, and was stopped in the ECO stage when the
working session ended (`runs/2026-12-27-release-run-1.1.rst`). The register
access run of the patched bench has since gained the read-back checks that
the interface now states, and catches 28 of 30 mutants with them (commit
3c45b20); the figures below are from before them.

| figure, hpt_top | limit | release 1.0.1 | release 1.1 (ECO) |
|---|---|---|---|
| setup, worst of every mode and corner | 0 ps | +15.5 ps | +11.7 ps |
| hold, worst (FF) | 0 ps | +8.5 ps | +8.5 ps |
| slew, worst | 320 ps | 317.1 ps | 317.7 ps (FF), 312.8 ps at SS |
| core_clk latency (SS) and skew, sign-off, the top's own registers | 595 ps, 100 ps | 471.4 ps, 47.2 ps | 472.5 ps, 47.8 ps |
| clock slew at TT, port skew | 60 ps; 47.05 ps | 50.2 ps, 23.0 ps | 50.5 ps, 24.1 ps |
| static IR drop | 1.0% of the 3% | 0.97% | 0.97% |
| power, workload at TT (estimate) | | 202.2 mW | 202.3 mW |
| cells synthesized, placed | | 16,516, 20,990 | 16,659, 21,484 |
| registers | | 3,367 | 3,369 |
| wire | | 415,201 um | 438,636 um |
| router violations, DRC, LVS | clean | 0, pass, pass | 0, pass, pass |
| cells added, removed, resized, moved | 1,600, 1,100, , 0 | | 1,540, 1,046, 36, 0 |
| nets rerouted | 23,500 | | 16,517 |
| mutants, all / control | 26 of 30, 14 of 20 | 27, 16 | 27, 18 |
| coverage, lines / branches | 90% | 99.1% / 97.3% | 99.7% / 98.2% |
| core_clk across both levels (`scripts/clock_tree.tcl`) | 595 ps, 100 ps | 482.2 to 537.9 ps, 55.7 ps | 483.3 to 537.2 ps, 53.9 ps |
| flat timing, func (SS setup, FF hold) | 0 ps | +18.5 ps, +6.9 ps | +11.7 ps, +8.5 ps |
| Gray pointer buses | 600 ps, 150 ps | 80.0 to 115.7 ps, 35.7 ps | 80.0 to 115.7 ps, 35.7 ps |
| latency, deskew to mapper pin | 10 cycles | 7 in every lane | 7 in every lane |
| scan chains, shift simulation | 400 flops a chain | 204 chains, 56,935 flops, pass | 204 chains, 56,937 flops, pass |
| four-state simulation after reset | no unknown control output | 77 known in 3,999 cycles | 77 known in 3,999 cycles |

The release 1.1 figures come from the ECO configuration's `signoff run
--release` of commit 11574ef on the ECO database that `make eco-final` built
from the release build, and the rest from `make eco-own-checks` on that
database and the sign-off run of commit 280baa9, whose figures are the same;
release 1.0.1's from its own sign-off and release run. `make views-eco` wrote
the 24 views of release 1.1 from the run of commit 280baa9.

## Targets and results

At the slow corner (SS 0.63 V 100 C) with 5% OCV and the specification's
uncertainties unless a corner is named. Figures come from the release
run, `make signoff` from a clean checkout of commit c085eb6: the whole
`signoff run` of each level and the project's own scripts on those runs; the
checks across the hierarchy read both runs. The `--release` runs of commit
943b49c on the same databases gave the same sign-off figures. Figures that rest on the typical-only SRAM views
are estimates.

| target | limit | hpt_lane | hpt_top | source |
|---|---|---|---|---|
| setup, every clock and mode | 0 ps | met, worst +1.3 ps (core reset into a clock gate enable) | met in every mode and corner, worst +15.5 ps | sign-off `slack` |
| hold, every clock and mode | 0 ps at SS, TT and FF | met, +10.0 ps at FF | met in every mode and corner, +8.5 ps at FF | sign-off `slack` |
| slew, capacitance | 320 ps | met, worst 294.5 ps | met at every corner, worst 317.1 ps at SS | sign-off `electrical` |
| port buffers | every port | met | met | sign-off `electrical` |
| clock slew, port skew | 60 ps at TT; 5% of the period | met, 26.7 ps, 13.5 ps | met, 50.2 ps, 23.0 ps against 47.05 ps | sign-off `clocks` |
| global route | no overflow | 0 | 0 | route logs |
| detailed route | no violations | 0, and 0 after the ECO's reroute of 363 nets | 0, and 0 after the ECO's reroute of 176 nets | route logs, sign-off `routing` |
| DRC, LVS | clean | pass, pass | drc pass (217 of 1,081 windows drawn, no marker outside the rules that stock blocks break), lvs pass | sign-off `drc`, `lvs` |
| gate-level benches | all pass | 18 of 18 | 18 of 18 | sign-off `gatesim` |
| equivalence, RTL comparison | proved | pass, pass | pass, pass | sign-off `equiv`, `rtl` |
| cells | plan about 34,000 a partition, 21,000 top own, as placed | 28,242 synthesized, 33,944 final | 16,516 own synthesized, 20,990 final | sign-off `size`; stage reports |
| utilization | 54% partition, 52% top | 54.2% placed | 52.2% of both levels placed | `scripts/check_floorplan.tcl` |
| outline | top about 2:1 | 86.4 by 103.14 um core | 457.5 by 221.7 um core, 2.06:1 | `scripts/check_floorplan.tcl` |
| die area | 11,300 um2, 120,000 um2 | 9,325 um2 | 104,364 um2 (461.81 by 225.99 um) | sign-off `goals`; floorplan |
| SLVT share | at most 25% | 0.2% final | 0.7% of both levels, final | `scripts/check_floorplan.tcl` |
| core_clk insertion and skew | 595 ps, 100 ps across both levels | registers 41.2 ps apart inside, mean 320.1 ps | 482.2 to 537.9 ps across both levels, 55.7 ps of skew (top's own sinks 482.2 to 532.6 ps) | `scripts/clock_tree.tcl`; sign-off `clocks` |
| lane clock insertion and skew | 350 ps, 80 ps | mean 136.7 ps inside | 183.4 to 222.7 ps, at most 10.7 ps of skew | `scripts/clock_tree.tcl` |
| static IR drop | 1.0% / 2.0% of the 3% | 0.95% VDD, 0.37% VSS | 0.97% VDD, 0.92% VSS | sign-off `ir` |
| power, workload | | 16.88 mW | 202.2 mW at TT, each partition counted with its own run; 193.4 mW of it in the partitions and memories (estimate) | sign-off `power` |
| throughput (`bench_line_gbps`) | at least 39.8 Gb/s | 39.816 | 39.816 | `test=workload` |
| coverage, lines / branches | 90% | 99.5% / 96.7% | 99.1% / 97.3% | sign-off `coverage` |
| mutants, all / control | 26 of 30, 14 of 20 | 30, 18 | 27, 16 | sign-off `mutants` |
| exit test | 100,000 cycles, 24 bytes of skew | 91,905 cycles, 24.06 bytes; pass on RTL and on the final netlist | pass on RTL and on the final netlists | `test=exit`, sign-off `bench`, `gatesim` |
| scan chains | at most 400 flops, shift simulation | 24 chains, 6,696 flops, pass on the final database | 204 chains across both levels, 56,935 flops, pass on the final databases | `scripts/scan_shift.sh` |
| four-state reset | no unknown control output | 9 outputs, pass on the final database | 77 control outputs known in 3,999 core cycles after reset, pass on the final databases | `scripts/four_state.sh` |
| Gray pointer buses | 600 ps, 150 ps of spread | | pass, all 16 at 80.0 to 115.7 ps, at most 35.7 ps of spread | `scripts/gray_bus.tcl` |
| latency, deskew to mapper pin | 10 cycles, equal in every lane | | 7 cycles in every lane | `scripts/latency.tcl` |
| flat timing | 0 ps | | met in both modes at SS and FF (setup +18.5 ps, hold +6.9 ps at FF) | `scripts/flat_timing.tcl` |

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
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level (the partition's beside the top's flow) and every own check, then release 1.1: the ECO beside the top's sign-off, its own `signoff run` and its own checks |
| `make own-checks` | flat timing across the hierarchy, the Gray-bus, clock-tree and latency scripts, the layout checks, the scan shift and four-state simulations, and every own check on its bad inputs |
| `make views RUN=<sign-off run>` | the hand-off views of both levels in `build/views`: GDS, LEF, Liberty and SPEF a corner, netlist, SDC of each mode, the pin table and a manifest naming the commit and run |
| `make pictures` | layout pictures of both levels from their GDS |
| `make eco-final` | release 1.1: the patched top synthesized in a copy of the sources and the ECO built on the released top's final database, in `build/eco` |
| `make eco-own-checks` | release 1.1: flat timing, Gray-bus, clock-tree and latency scripts on the ECO's sign-off run, the floorplan and scan check, and the scan shift and four-state simulations of the ECO database |
| `make eco-cases`, `make eco-frozen`, `make eco-frozen-check` | release 1.1: the new run inputs from the patched model, the frozen table of the ECO's sign-off from its netlist, and the committed table checked against the build's |
| `make views-eco RUN=<sign-off run>` | release 1.1's hand-off views in `build/views_eco`: the partition of release 1.0.1 beside the ECO top |
| `make unit-cells` | generic gate counts of each unit of the partition, with its hierarchy kept; `DESKEW_DEPTH=16` sizes it at another deskew depth |
| `make -C model` | regenerates the run inputs in `tests/cases` from the reference model |

Every stage writes its database under `build/<level>/` and is rebuilt only
when the content of its inputs changes. `ABSTRACT_SOURCE=cts` gives the top
the partition's views from its clock-tree database, for trials before the
partition is routed.

## Open

No target is missed, and `signoff/pending` is empty. These are margins and
weaknesses worth knowing.

- The top's worst slew, 317.1 ps at SS, is 2.9 ps under the limit. Its
  driver is a BUFx5, which the ECO stage's buffer ladder does not list.
- The partition's setup margin is +1.3 ps, on the core reset into a clock
  gate's enable.
- The ECO stage's own repairs estimate changed nets from wire load models;
  slew is judged on the routed parasitics in the same stage
  (`runs/2026-12-26-top-port-crossings.rst`).
- Mutants: 2 of 20 control mutants survive at the partition, and 3 of 30
  and 4 of 20 at the top, within the limits (sign-off `mutants` notes).
- The hand-off views: `make views` builds all 24 and the manifest from the
  release run's databases (manifest written at commit c085eb6). The exit
  test passes on the RTL and on the final netlists of both levels.
