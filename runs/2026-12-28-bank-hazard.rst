Monitor bank issue hazard
=========================

Each monitor bank holds back an event while the event two slots ahead of it
in the bank, which writes the path state in cycle 2n + 5, has the same entry.
With that compare inverted (``stage4_entry_q != issue_entry_q`` in
``rtl/top/monitor_bank.sv``), every bench run of commit 09849c6 passed.
So no run showed two events of one channel, both writing the path state,
meeting in the bank: the path overhead bytes of one channel are a row apart,
and the runs' pointer events sit on a few channels a partition, which the
partitions offer before the next path overhead byte of those channels.

Cause and fix
-------------

A pointer event and a G1 event of one channel meet when the partition holds
both at once, because it then offers them one after the other.
The monitor run now decrements the 74 channels of every partition that sit at
pointer 522 and are free of its other checks, in frame 1.
Their H3 bytes carry G1 one column after H2, while each partition is still
offering that frame's pointer events at one every five or six cycles.
The run reads byte 2 of the path state of all 74 channels of partition 4
from row 3 byte 2000 of frame 1 on, when the G1 event must show as an RDI
count of 1 (0x41 with the C2 count of 1).

The bench was built by ``signoff run signoff/hpt_top.toml --only design,bench``
in two scratch copies of the tree, one with the compare inverted, both with
the bench's watchdog raised to 900 us for a first readback of all 592 burst
channels, and then run on the new case file::

    RTL:      monitor: 127689 core cycles, 44624 mapper words checked, 899 ring accesses, 1 alignments
              BENCH PASS
    inverted: BENCH FAIL: monitor: monitor channel 168 select 2 is 00000000000000000000000000010000,
              expected 00000000000000000000000000410200 under mask 00000000000000000000000000ff0000

With the compare inverted, 18 of the 74 channels of partition 4 read 0x01.
Read back in turn for every partition, the inverted compare spoils 8 to 19
of the 74 channels of each, from about local channel 20 on, and the RTL
passes in every partition.
The committed case reads partition 4 only, which keeps the run at 120 us of
simulation.

.. list-table::
   :header-rows: 1

   * - monitor run
     - before
     - after
   * - core cycles
     - 79,978
     - 127,689
   * - ring accesses
     - 673
     - 899
   * - channels of one partition read after a burst of pointer events
     - 0
     - 74
   * - wall time in the top's bench check (six runs at a time)
     - 2.3 s (commit 937d100, three at a time)
     - 6.8 s

Sign-off with the new run
-------------------------

Both levels were built again into an empty build folder with ``make
final-hpt_lane final-hpt_top`` from 17:06 to 19:39 UTC, at commit 09849c6,
whose flow inputs commit c170c2b leaves as they are.
The steps of ``make signoff`` then ran by hand on that build at commit
c170c2b: the partition's ``signoff run --release`` from 19:17, beside the
top's last stages, the top's from 20:25, and every own check::

    SIGNOFF PASS hpt_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hpt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  bench        24 of 24 items passed, 564 s
            note: the runs took 70 s in all; over 40 s makes gatesim and mutants slow
    PASS  gatesim      24 of 24 items passed, 1031 s
    PASS  mutants      2 of 2 items passed, 3062 s

``record`` passed at both levels (17 figures each within 2% of
``runs/signoff.csv``): setup +4.2 ps and +20.9 ps, hold +10.0 ps and +7.2 ps
at FF, power 16.63 mW and 200.1 mW at TT, as in the release run.
The mutation checks kept their counts (30 of 30 and 18 of 20 at the
partition, 27 of 30 and 16 of 20 at the top).
The own checks passed on the same build: check_floorplan at both levels,
the 26 failure tests failed as expected, scan shift (24 and 204 chains),
four-state (9 and 77 outputs), and across the hierarchy::

    latency: 7 core cycles from the deskew output to the mapper pins in every partition
    gray bus: all 16 buses within 600 ps and 150 ps of spread
    clock tree: every clock within its insertion and skew limits
    flat timing: func at slow, no negative slack in either level
    flat timing: func at fast, no negative slack in either level
    flat timing: shift at slow, no negative slack in either level
    flat timing: shift at fast, no negative slack in either level

Not checked
-----------

The inverted compare is not one of the mutants that sign-off draws, so its
catch is shown by the two runs above and not by the sign-off mutation check.
The channels that meet in a bank depend on the arbitration between the
partitions, which the interface leaves free, and the run reads one partition
in eight.
The other order, a pointer event ahead of a G1 or C2 event of one channel in
one bank, is not made by any run.
