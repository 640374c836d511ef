Release 1.0.1: the release bars at both levels
==============================================

``signoff run --release`` was run at both levels on the databases of the
release run of commit c085eb6 (``runs/2026-12-26-release.rst``), from a
checkout of commit 943b49c with the locked limits beside it, on 2026-12-26.
The partition ran from 14:41 to 15:19 UTC and the top from 15:19 to 16:15
UTC, each with 10 jobs, the top after the partition because its ``levels``
check reads the partition's run.

Release 1.0 had not been run with ``--release``, because ``signoff/pending``
still held the partition's size, and its clone stood where the locked limits
were not beside it, so its ``lock`` check was not applicable.
Commit 943b49c takes the measured size into the specification (plan, section
Size) and empties ``signoff/pending``.
It changes no RTL, constraint, flow or sign-off configuration file, so the
release run's databases stand for it.

Result
------

::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS hpt_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS hpt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``lock`` items read "0 of 2 locked files are missing or changed" and "0
locked limits files of this name are not included" at both levels, and each
``report.json`` records ``release: true`` with nothing left out.

What the release bars add
-------------------------

With ``--release`` nothing may be open: a failure on the pending list fails
the run instead of leaving it SIGNOFF OPEN, and ``signoff/pending`` is empty.
Benches listed under ``extra_bench`` do not count toward coverage and
mutants, and faults marked ``release = true`` run.
The project lists neither, so the checks that ran are those of the release
run, with ``lock`` judged in addition.
Every figure equals that of the release run:

.. list-table::
   :header-rows: 1

   * - figure
     - hpt_lane
     - hpt_top
   * - setup slack
     - +1.331 ps
     - +15.451 ps
   * - hold slack
     - +9.99 ps
     - +8.542 ps
   * - cells synthesized
     - 28,242
     - 16,516
   * - power, workload
     - 16.882 mW
     - 202.24 mW (estimate)
   * - wire
     - 240,574 um
     - 415,201 um
   * - throughput of the workload run
     - 39.816 Gb/s
     - 39.816 Gb/s

Not applicable or not checked
-----------------------------

- ``frozen``: neither configuration freezes anything.
- ``rebuilt``: no committed view is listed.
- ``antenna``: the kit has no antenna rules.
- ``faults``: no fault is listed.
- ``levels`` at the partition: it holds no hardened block.
- ``drc`` at the top ran on 217 of the die's 1,081 windows, and 98,918
  markers lie in 16 rules that stock blocks break too, which are not judged.
- The project's own checks across the hierarchy were not run again: the
  databases and sign-off extractions are those of the release run, on which
  they passed.
- Surviving mutants, within the limits: 2 of 20 control mutants at the
  partition and 3 of 30 and 4 of 20 at the top, the same survivors as in the
  release run.
