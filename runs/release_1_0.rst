Release 1.0
===========

A fresh clone of commit ``d1c481e`` with an empty build folder ran ``make
signoff NUM_CORES=8`` from 06:33 to 08:53 UTC, 140 minutes in all. It
built revision A from synthesis to GDS, ran sign-off, the six own checks and
the views, then built revision B by its ECO on revision A's routed database
and did the same for it. The make ended with status 0. The lock of this run
carries the outline as a goal and the block's 1.5% share of the static drop.

::

    SIGNOFF PASS clf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS clf_revb: 31 passed; not applicable: rebuilt, levels, faults

Both verdicts compare against the figures recorded in ``runs/signoff.csv``
(record passed on 19 and 20 figures), and the goals passed, the die area
among them. Runs of ``signoff run --release`` on the same databases, each
into a folder of its own and with 6 threads, gave the same two lines.

What moved
----------

The DEF and netlist of both revisions are byte for byte those of the working
build, which is also the layout of the clean rebuild of commit ``1345c67``
(149 minutes then, 140 now, with the same 8 threads).
Of the 96 figures of revision A's sign-off report and the 102 of revision
B's, only the RTL simulation time differs from that rebuild. Every own check
gave the same figures as before.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - setup, slow corner
     - +0.160 ns
     - +0.163 ns
   * - hold, fast corner
     - +0.023 ns
     - +0.023 ns
   * - static drop, worst rail
     - 0.059%
     - 0.059%
   * - die area
     - 2,353,694 um2
     - 2,353,694 um2
   * - clock insertion, slow corner
     - 2.470 ns
     - 2.468 ns
   * - idle over full-load cell power
     - 13.57%
     - 13.61%
   * - scan chains
     - 831 or 832 flops
     - 831 to 834 flops
   * - cells added or moved by the ECO
     -
     - 39 and 0

Own checks
----------

All six passed for each revision, now each in its own folder
(``build/checks/clf`` and ``build/checks/clf_revb``)::

    utilization 53.73 %
    func slow: insertion 2.470 ns, limit 2.7 ns
    idle 4.2215 mW (cells and macros) over full-load cells 31.0985 mW: 13.57 %, limit 15 %
    idle 4.2213 mW (cells and macros) over full-load cells 31.0115 mW: 13.61 %, limit 15 %
    TM2.bR violations 0

Views
-----

Each revision's views hold the GDS, the netlist, the abstract with antenna
data on all 452 signal pins, Liberty at three corners, sign-off's SPEF, the
``func`` and ``shift`` SDC, sign-off's timing reports, the clock alignment
reports and the power reports. The abstracts of the two revisions are
identical. The alignment reports give the window of the integration notes
(Clocks)::

    slack func fast clk aclk min 74.5 ps      (revision B 74.5 ps)
    slack func fast aclk clk min 164.8 ps     (revision B 165.3 ps)
    slack func slow clk aclk max 2483.2 ps    (revision B 2483.5 ps)
    slack func slow aclk clk max 3155.6 ps    (revision B 3152.8 ps)

Not run
-------

The abstract was not tried in a chip-level antenna check, and the views'
Liberty was not compared with the layout by a chip-level timing run.
