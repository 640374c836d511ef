Partition routing
=================

RTL 559074f, flow of commit ece1eb1 and its successors, slow corner with 5%
OCV. Three partitions were taken from the same synthesized netlist through
placement, clock tree and global route side by side, five threads each.

Cause
-----

At 97.2 um by 110.4 um the global route had no overflow, but the detailed
route stalled::

    DRT-0199 Number of violations = 62951.   (first pass)
    DRT-0199 Number of violations = 46989.   (fourth pass, stopped)

Most of them were shorts and end-of-line spacing on M2 and M3 (12,678 shorts
on M3 in the first pass). The global route had offered every track, with M3 at
68% and M5 at 58% but M4 at 23% and M6 at 3%. A net-by-net count of its
guides gave 373,000 um of vertical against 260,000 um of horizontal wire.
The longest vertical nets are per-channel register bits of the B3 monitor and
the overhead holding with three to five pins each, spanning the whole height
(115 um) between the channel's update logic and its read-out multiplexer.
So the vertical demand grows with the height, and the router needs more
vertical room than the offered tracks suggest.

The M5 and M6 straps were also halved, to one pair every 10.8 um, since each
strap's via stacks down to the rails take M3 and M4 tracks. The pointer SRAM,
narrower than that pitch, got M5 straps of its own.

Trials
------

All three hold back 25% of M2, 35% of M3 and 15% of M4, the tracks that the
detailed router loses to pin access and cut spacing, and 10% of M5 and M6.

.. list-table::
   :header-rows: 1

   * - core
     - utilization
     - global-route overflow
     - M3 and M5 demand (of the tracks offered)
   * - 97.2 um by 110.4 um
     - 54%
     - 61,191
     - 93% and 78%
   * - 97.2 um by 135.5 um
     - 44%
     - 92,878
     - 95% and 78%
   * - 129.6 um by 82.9 um
     - 54%
     - 43, all on M5
     - 74% and 58%

The lower utilization made matters worse, as the taller core lengthened the
vertical nets. With nothing held back on M5 and M6, which carry no pins, the
129.6 um partition routes globally with no overflow (M3 at 67% of its offered
tracks, M5 at 55%) and with -23 ps of setup on global-route parasitics. Its
detailed route::

    DRT-0199 Number of violations = 14539.   (first pass, 8 minutes)
    DRT-0199 Number of violations = 1771.
    ...
    DRT-0199 Number of violations = 0.       (21 minutes in all)
    ANT-0002 Found 0 net violations.

After extraction setup is met in both clocks at the slow corner. The routed
``core_clk`` arrives at the 6,407 registers and the SRAM between 188.4 and
242.9 ps (mean 201.6 ps), ``lane_clk`` at 80.1 to 80.4 ps.

What the first sign-off run of it found
---------------------------------------

Every gate-level run of the routed netlist failed at the first J1 byte, and
the core reset left pointer entries at zero. The SRAM's clock pins, taken off
the tree builder's macro tree, had been hung on the nearest leaf of
``core_clk``, which was a leaf behind the B3 monitor's clock gate, so the
memory was clocked only at B3 positions. The pins now take the nearest leaf
that no clock gate stands in front of, at both levels.

The RTL comparison found ten registers of the SPE marker unmatched: Yosys had
moved the row register into the read port of the row-start table, so the
netlist held row-start flops that the RTL does not have. Synthesis now runs
with ``-nordff``, which keeps every flop where the RTL puts it, for 100 more
cells.

Both changes rebuild the partition from synthesis; its figures in the runs
table come from that rebuild.

Consequence for the top
-----------------------

The partition is 131.76 um by 85.05 um with its margins. The row of eight
is 1,071 um long and too low for two trace memories stacked, so the top is
1,289.1 um by 105.8 um (12.2:1) at 42.3% of both levels. Both the 2:1 outline
and the 52% utilization stay missed.
