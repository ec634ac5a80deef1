Second full pass and sign-off
=============================

The flow of commit ``96dbbc5`` took the RTL of commit ``0df7287`` from
synthesis to GDS with 8 threads (43 minutes), and ``make signoff`` ran the
whole sign-off in both modes at the slow, typical and fast corners, followed
by the project's own checks. The flow differs from the first pass in its
clock tree (trunk, region gate copies and leaves of at most seven registers,
built by ``flow/clock_tree.tcl``), a 0.4 ns slew limit in the flow's SDC for
the bank inputs, and the route gates in the Makefile.

.. image:: clf_routed.png
   :width: 600

Verdict: every check passed except record, which stayed open because
``runs/signoff.csv`` did not exist yet. The run also failed three items whose
pending rows had become stale (slack, electrical and rtl had passed under
rows written for the first pass). Those rows were removed after the run.

::

    PASS  slack        39 of 40 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed, 1413 s
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    OPEN  record       0 of 1 items passed
    SIGNOFF FAIL clf (not signed off): 26 passed; failed: rtl, slack, electrical; open: record

Rebuilt from a clean checkout
-----------------------------

A fresh clone of commit ``96dbbc5`` with an empty build folder then ran
``make signoff`` with 8 threads in 78 minutes (43 for the flow, 28 for the
sign-off run and 7 for the own checks), and the make exited with status 0.
Its DEF and netlist are byte for byte those of the first build, and only the
GDS differs, in its time stamps. The sign-off run gave::

    SIGNOFF OPEN clf (not signed off): 29 passed; open: record; not applicable: frozen, rebuilt, levels, faults

and all six own checks passed with the figures below.

The final check of both revisions was a second fresh clone, of commit
``f31adc5``, which was moved forward to ``5c0537b`` while its flow was still
placing. The two commits differ only in ``runs/`` and ``signoff/pending``,
which no flow stage reads. Its ``make signoff`` rebuilt revision A with the
same DEF and netlist again, and the sign-off run, now with the recorded
figures to compare, gave::

    SIGNOFF PASS clf: 30 passed; not applicable: frozen, rebuilt, levels, faults

A run with ``--release`` on the database of the first build gave the same
verdict. Revision B's part of that ``make signoff`` is in its own record.

Timing
------

The worst setup endpoint is the enable of a fine clock gate in the
clustering core (+0.160 ns at the slow corner). The worst path between
registers has +0.491 ns, from the lane 3 crystal register to its window flag.
No endpoint misses, so the total negative slack is 0.

The worst hold endpoint is a scan input of the clustering row register,
+0.023 ns at the fast corner, from a lane's crystal register. Hold into the
banks, taken from sign-off's endpoint tables of the ``func`` mode, is the
same pair of paths at every corner::

    slow  +0.131 ns  lanes[2].calibration.bank.memory/A_DIN[1]  from memctl.mem_din[1]
    typ   +0.076 ns  lanes[2].calibration.bank.memory/A_DIN[1]  from memctl.mem_din[1]
    fast  +0.037 ns  lanes[2].calibration.bank.memory/A_DIN[1]  from memctl.mem_din[1]

All 963 bank input endpoints meet hold at all three corners.

Clock tree and power
--------------------

``scripts/clock_insertion.sh`` read the latest sink at 2.470 ns at the slow
corner in both modes, against the 2.7 ns cap (0.963 ns at the fast corner).
The banks are clocked first (1.16 to 1.24 ns), and the clustering core last
(up to 2.47 ns). Sign-off's clock-pin slew was 144.5 ps against 150 ps and its
port skew 0.349 ns.

``scripts/idle_power.sh`` gave 4.22 mW for null frames (cells and macros)
against 31.10 mW of standard-cell power at full load, which is 13.57% against
the 15% limit. Sign-off's power over the workload's stream was 32.1 mW.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset simulation, RTL and final netlist
     - pass, no unknown control output
   * - scan shift through every chain
     - pass, 8 chains of 831 or 832 flops, 6,650 flops
   * - utilization on the placed database
     - pass, 53.73%
   * - clock insertion, both modes, both corners
     - pass, 2.470 ns slow
   * - idle power
     - pass, 13.57%
   * - TopMetal2 spacing
     - pass, no TopMetal2 shape in the block

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - second pass
   * - setup slack, slow
     - -0.675 ns
     - +0.160 ns
   * - hold slack, worst corner
     - +0.015 ns
     - +0.023 ns
   * - clock insertion, slow
     - 3.10 ns (trial tree)
     - 2.47 ns
   * - idle over full load
     - 28.8% (trial tree)
     - 13.6%
   * - bank input slew
     - 0.788 ns (limit 0.595)
     - within limit
   * - global route overflow
     - 0
     - 0
   * - DRC
     - 0
     - 0
   * - utilization, placed
     - 51.7%
     - 53.7%

What was not checked, and what follows
--------------------------------------

The hold margins are thin: +0.023 ns at the fast corner inside the block and
+0.037 ns at the bank pins. The clock-pin slew is within 6 ps of the 150 ps
limit. Neither has a margin for the revision B ECO, which must keep both.
The abstract LEF that the views wrote then carried no antenna data for the
block's pins (added for Release 1.0, runs, Antenna data in the block
abstract). Neither run recorded its figures, because ``--record`` was not given. A
sign-off run of the same database with ``--record`` followed, with the
configuration of commit ``ae1d987`` and the record's pending row removed. It
wrote ``runs/signoff.csv`` and gave::

    SIGNOFF PASS clf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
