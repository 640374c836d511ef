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

The picture is the routed partition of release 1.2, drawn from its final database with each
unit's cells in a colour of their own: the four bands of per-channel B3
(blue) and overhead holding (olive) registers with their clock gates (red) in
the north, the pointer logic (grey) around the SRAM at the east edge, and the
framer, elastic buffer, deskew and descrambler (brown, purple, green, orange)
by the lane and core pins on the south edge. `doc/hpt_top_routed.png` shows
the routed top of release 1.2 the same way: the eight partitions in two rows, the top's own
logic in the central channel, the path monitor (purple) in the two logic
columns of the bank region between its twelve memories, the ring node (cyan)
at the north end and the output stage (green) along the mapper pins.
`make pictures` draws both levels from their final databases.

**Status: release 1.2 (tag `v1.2`), signed off at both levels.** Release 1.2 holds block error
counting (`PM_CONTROL`, in `doc/interface.rst`) in the RTL and mends two
faults of the partition: the SPE byte that the H3 byte carries after a
decrement is marked as J1 or path overhead where the pointer puts it, and
the framer takes no match from words of its lane reset or synchronizer
cycles. Both levels were laid out again from synthesis. The release run,
`make signoff` on a fresh clone with an empty build folder, built both
levels to GDS (`make final-hpt_lane final-hpt_top` at commit 8439aee, then
`make signoff` at commit 2f3f9e5, which changes only run records and found
every stage up to date) and gave SIGNOFF PASS at both levels with the release bars
(`signoff run --release`: 29 checks passed at the partition, 30 at the top)
and passed every own check (`runs/2026-12-28-release-run-1.2.rst`).
The release note is `doc/release.rst`.
After the release the monitor run gained a burst of pointer events in which
each channel's G1 event and pointer event meet in its monitor bank, which
shows the bank's issue hazard on the path state (`tb/README.rst`, Events of
one channel in one bank). The RTL, constraints and flow are those of release
1.2. At commit c170c2b both levels were built again into an empty build folder
and `signoff run --release` passed at each (29 checks at the partition, 30 at
the top, with `record` within 2% of the release run), as did every own check
(`runs/2026-12-28-bank-hazard.rst`).

The partition core is 86.4 um by 103.68 um with every pin on the edge that faces
the top's central channel. The top puts the eight partitions in two rows of
four with the bank region east, a core of 456.19 um by 222.75 um (2.05:1). Partition
output nets that run from the central channel to the output stage below
the first memory column are routed straight on M7 with a repeater in the
channel (`flow/wires.tcl`), where the ECO stage's reroute had left five of
them over the 320 ps slew limit on M2 and M3; a hold path that this reroute
left 0.3 ps short is mended by a swap to RVT in place (`flow/hold_swap.tcl`).

Release 1.0.1 (tag `v1.0.1`) is the tagged release before it. Release 1.1 placed
block error counting as an ECO on the routed top of release 1.0.1 and passed
`signoff run --release` on the ECO database, but its release run was stopped
unfinished and it was not tagged. Its ECO stage, patch and sign-off
configuration (`eco/`, `flow/eco_*.tcl`, `scripts/eco_*.py`,
`signoff/hpt_top_eco*.toml`) stay in the tree outside the build and CI, and
run at commit 2df8a7e (`make eco-final`, `make eco-own-checks`).

## Targets and results

At the slow corner (SS 0.63 V 100 C) with 5% OCV and the specification's
uncertainties unless a corner is named. Figures come from the release run of
release 1.2: `signoff run --release` of each level and the project's own
scripts on those runs and databases; the checks across the hierarchy read
both runs. Figures that rest on the typical-only
SRAM views are estimates.

| target | limit | hpt_lane | hpt_top | source |
|---|---|---|---|---|
| setup, every clock and mode | 0 ps | met, worst +4.2 ps (core reset into a clock gate enable) | met in every mode and corner, worst +20.9 ps | sign-off `slack` |
| hold, every clock and mode | 0 ps at SS, TT and FF | met, +10.0 ps at FF | met in every mode and corner, +7.2 ps at FF | sign-off `slack` |
| slew, capacitance | 320 ps | met, worst 306.6 ps | met at every corner, worst 308.1 ps at SS | sign-off `electrical` |
| port buffers | every port | met | met | sign-off `electrical` |
| clock slew, port skew | 60 ps at TT; 5% of the period | met, 30.7 ps, 14.9 ps | met, 42.3 ps, 22.5 ps against 47.05 ps | sign-off `clocks` |
| global route | no overflow | 0 | 0 | route logs |
| detailed route | no violations | 0, and 0 after the ECO stage's reroute of 306 nets | 0, and 0 after the ECO stage's reroute of 264 nets and the wire stage's of 46 | route logs, sign-off `routing` |
| DRC, LVS | clean | pass (36 of 99 windows drawn, no marker outside the rules that stock blocks break), pass | drc pass, lvs pass | sign-off `drc`, `lvs` |
| gate-level benches | all pass | 22 of 22 | 24 of 24 | sign-off `gatesim` |
| equivalence, RTL comparison | proved | pass, pass | pass, pass | sign-off `equiv`, `rtl` |
| cells | plan about 34,000 a partition, 21,000 top own, as placed | 28,339 synthesized, 33,578 final | 16,679 own synthesized, 20,799 final | sign-off `size`; stage reports |
| utilization | 54% partition, 52% top | 54.0% placed | 52.1% of both levels placed | `scripts/check_floorplan.tcl` |
| outline | top about 2:1 | 86.4 by 103.68 um core | 456.19 by 222.75 um core, 2.05:1 | `scripts/check_floorplan.tcl` |
| die area | 11,300 um2, 120,000 um2 | 9,373 um2 | 104,568 um2 (460.51 by 227.07 um) | sign-off `goals`; floorplan |
| SLVT share | at most 25% | 0.2% final | 0.7% of both levels, final | `scripts/check_floorplan.tcl` |
| core_clk insertion and skew | 595 ps, 100 ps across both levels | registers 35.0 ps apart inside (477.7 to 526.7 ps across the eight) | 468.2 to 528.3 ps across both levels, 60.1 ps of skew | `scripts/clock_tree.tcl`; sign-off `clocks` |
| lane clock insertion and skew | 350 ps, 80 ps | 17.3 ps of skew at most | 183.3 to 232.3 ps, at most 17.3 ps of skew | `scripts/clock_tree.tcl` |
| static IR drop | 1.0% / 2.0% of the 3% | 0.50% VDD, 0.36% VSS | 1.16% VDD, 0.68% VSS | sign-off `ir` |
| power, workload | | 16.63 mW | 200.1 mW at TT with the eight partitions (estimate: the memory views are typical only) | sign-off `power` |
| throughput (`bench_line_gbps`) | at least 39.8 Gb/s | 39.816 | 39.816 | `test=workload` |
| coverage, lines / branches | 90% | 99.7% / 97.3% | 99.8% / 98.4% | sign-off `coverage` |
| mutants, all / control | 26 of 30, 14 of 20 | 30, 18 | 27, 16 | sign-off `mutants` |
| exit test | 100,000 cycles, 24 bytes of skew | 91,905 cycles, 24.06 bytes; pass on RTL and on the final netlist | pass on RTL and on the final netlists | `test=exit`, sign-off `bench`, `gatesim` |
| scan chains | at most 400 flops, shift simulation | 24 chains, 6,699 flops, pass on the final database | 204 chains across both levels, 56,961 flops, pass on the final databases | `scripts/scan_shift.sh` |
| four-state reset | no unknown control output | 9 outputs, pass on the final database | 77 control outputs known in 3,999 core cycles after reset, pass on the final databases | `scripts/four_state.sh` |
| Gray pointer buses | 600 ps, 150 ps of spread | | pass, all 16 at 83.9 to 133.5 ps, at most 49.7 ps of spread | `scripts/gray_bus.tcl` |
| latency, deskew to mapper pin | 10 cycles, equal in every lane | | 7 cycles in every lane | `scripts/latency.tcl` |
| flat timing | 0 ps | | met in both modes at SS and FF (setup +16.8 ps, hold +4.4 ps at FF) | `scripts/flat_timing.tcl` |

## Use

The tools are the ones installed on the machine: Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, and
`signoff`, the sign-off command, which the project needs and does not
contain. The kit is ASAP7 from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make ci` |
| `make ci` | sign-off's source, bench and coverage checks on both levels and the mutation check at the top, `hpt_lane` through global placement with the flow's own checks, early sign-off of both levels, the floorplan and scan check, and the failure of each own check on its bad input |
| `make place`, `make final` | both levels to placement, or through clock tree, global and detailed routing, the ECO stage and (at the top) the wire and hold swap stages to GDS |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run --release` at each level (the partition's beside the top's flow) and every own check |
| `make own-checks` | flat timing across the hierarchy, the Gray-bus, clock-tree and latency scripts, the layout checks, the scan shift and four-state simulations, and every own check on its bad inputs |
| `make views RUN=<sign-off run>` | the hand-off views of both levels in `build/views`: GDS, LEF, Liberty and SPEF a corner, netlist, SDC of each mode, the pin table and a manifest naming the commit and run |
| `make pictures` | layout pictures of both levels from their GDS |
| `make unit-cells` | generic gate counts of each unit of the partition, with its hierarchy kept; `DESKEW_DEPTH=16` sizes it at another deskew depth |
| `make -C model` | regenerates the run inputs in `tests/cases` from the reference model |

Every stage writes its database under `build/<level>/` and is rebuilt only
when the content of its inputs changes. `ABSTRACT_SOURCE=cts` gives the top
the partition's views from its clock-tree database, for trials before the
partition is routed.

## Open

`signoff/pending` is empty. These are margins and weaknesses worth knowing.

- The partition's setup margin is +4.2 ps, on the core reset into a clock
  gate's enable.
- The wire stage gives two-pin nets over the 300 ps target straight guides
  of one M7 column and one channel row. A slow net with more loads, or one
  whose rows both lie inside a partition, keeps the global router's route:
  eleven of lane 7's input and scan nets read 300 to 456 ps on the flow's
  extraction before the stage and are left as routed, below the limit in
  sign-off.
- The runs `h3_overhead` and `framer_reset` are in the partition's bench
  check alone, because sign-off allows twelve runs a bench and the top's has
  twelve. `framer_reset` checks the partition's in-frame bit only, and the
  old RTL's B3 and REI-P miscounts in `h3_overhead` were not printed because
  that run stops at 20 failures first. Rows 4 to 8 of the path overhead,
  which a decrement from 87 to 435 puts in H3, are seen at no port but
  `map_spe`.
- The monitor run reads the path state after its burst in one partition of
  eight, and no run puts a pointer event ahead of a G1 or C2 event of one
  channel in one bank.
- Mutants: 2 of 20 control mutants survive at the partition, and 3 of 30 and 4 of 20
  at the top, within the limits (sign-off `mutants` notes).
- The hand-off views of release 1.2 were written by `make views` from the
  build of commit f850c3b and its `--record` sign-off runs, whose databases
  the release run matched byte for byte; they are build products and are
  not committed.
