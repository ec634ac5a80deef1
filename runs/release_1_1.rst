Release 1.1
===========

Release 1.1 rebuilds both revisions with the kit's standard-cell Liberty
(revision 0.1.4) at every step: synthesis, placement, the clock tree,
routing, the views and sign-off, which takes it through ``[[corner]]`` entries
in ``signoff/clf_common.toml``. The RTL and the locked limits are those of
Release 1.0. Four changes to the flow came with it.

- A stage after detailed routing (``flow/route_hold.tcl``) extracts the
  routed wires, spreads their capacitance by 12% either way for the slow and
  fast corners as sign-off does, repairs slew and then hold with a 40 ps
  margin, and routes the changed nets again.
- A fine gate copy drives at most four registers within 30 um, where it was
  five within 36 um.
- After the tree, early branch buffers and then early leaves get delay
  cells below the gates, and the chains of single-fanout buffers that setup
  repair strings are removed (runs, Clock spread).
- The bank enables are checked against the specification's rule
  (``make check-banks``), and the bench has new edge tests (runs, Surviving
  mutants).

Runs
----

A first build from a clean clone of ``3fd6270`` (with the parasitic spread of
``1e48f6d``, pulled in before its routing stage) passed every sign-off check
of both revisions but one. Bank 8's ``A_DIN[20]`` had routed to 0.598 ns at
the slow corner::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst background.bank.memory/A_DIN[20] 0.5979 ns (at most 0.5952)

The flow repairs to 0.4 ns on its estimates, and 331 pins were over 0.4 ns
on the routed wires, so the routed stage now runs ``repair_design`` ahead of
the hold repair. Its worst clock-pin slew was 135.8 ps at the typical
corner, at five registers of the output FIFO whose gate copy the legalizer
had moved 14 um aside (15.8 fF against 13.6 fF at most on the other leaves
of five). Fine gate copies now take four registers at most. Its figures were
recorded in ``runs/signoff.csv`` at ``9b7e32a``.

A clean clone of ``9b7e32a`` then ran ``make signoff NUM_CORES=8`` from
14:16 UTC, with an empty build folder. Revision A passed every check but the
record::

    fail excepted_endpoints: 13478, recorded as 13518 (within 0.02)
    SIGNOFF FAIL clf (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Revision B did the same::

    fail excepted_endpoints: 13494, recorded as 13534 (within 0.02)
    SIGNOFF FAIL clf_revb (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Two of the project's own steps also stopped. The views of each revision
stopped at the abstract's antenna read-back, where clk's Metal2 figure came
back as 117.4280 um2 for 117.4276 written. The read-back now compares each
figure to 0.001 um2 (``4e1c7e7``). The idle power check of revision B
stopped in OpenSTA's VCD reader with ``stoll``: a real value's identifier
code began with ``#``, which the reader took for a time. The check now
prefixes every code before the reader sees it (``9954ba8``). Every other own
check of both revisions passed in the run, the bank check among them.

The count of endpoints under timing exceptions must repeat exactly, and it
moved with the tree (more gate copies), not with a wider exception. The
exceptions themselves are the same eight. Sign-off was run again on the
databases of that run with ``--record``, which renews ``runs/signoff.csv``
(``9441438``)::

    SIGNOFF PASS clf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS clf_revb: 30 passed; not applicable: rebuilt, levels, faults, record

A clean clone of ``6198d93``, which holds that record and changes no input
of the flow, ran ``make signoff NUM_CORES=8`` again from 17:50 UTC on the
next day, with an empty build folder. It rebuilt both revisions to the same
figures and passed (exit status 0)::

    SIGNOFF PASS clf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS clf_revb: 31 passed; not applicable: rebuilt, levels, faults

Every own check of both revisions passed, and the views of both were
written. The run shows that the flow repeats exactly at 8 threads from a
clean clone: the record of one run passed on the databases of another.

Clock balance run
-----------------

The spread between registers was then brought down (runs, Clock spread).
The tree stage now delays early branch buffers and early leaves below the
gates, and removes the rebuffer chains of its setup repair. A clean clone
of ``fa75840`` ran ``make signoff NUM_CORES=8`` from 18:50 UTC, with an empty
build folder. Both revisions passed every check but the record, where the
count of endpoints under the exceptions rose by 10 with the new tree (the
exceptions are the same eight)::

    fail excepted_endpoints: 13488, recorded as 13478 (within 0.02)
    SIGNOFF FAIL clf (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    fail excepted_endpoints: 13504, recorded as 13494 (within 0.02)
    SIGNOFF FAIL clf_revb (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every own check of both revisions passed, and the views of both were
written. Sign-off with ``--record`` on that run's databases, each revision
from its own checkout of ``fa75840``, gave::

    SIGNOFF PASS clf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS clf_revb: 30 passed; not applicable: rebuilt, levels, faults, record

and ``runs/signoff.csv`` holds those figures (``600518c``).

A clean clone of ``df55a21``, which holds that record and changes only the
record and documents against ``fa75840``, then ran ``make signoff
NUM_CORES=8`` from 22:05 UTC with an empty build folder, and passed (exit
status 0)::

    SIGNOFF PASS clf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS clf_revb: 31 passed; not applicable: rebuilt, levels, faults

Every own check of both revisions passed, with the same figures as the
clock balance run (idle 13.63% and 13.66%), and the views of both were
written. This is the Release 1.1 sign-off.

Figures
-------

Release 1.0's figures are those of its own run, timed with the platform's
revision 0.1.3, and in parentheses with the kit's 0.1.4 on the same layout
(runs, Timing with the kit's Liberty). Release 1.1's figures are from the
clock balance run, the clean clone of ``fa75840``.

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.0, A
     - Release 1.0, B
     - Release 1.1, A
     - Release 1.1, B
   * - setup, slow corner
     - +0.160 (+0.051) ns
     - +0.163 (+0.054) ns
     - +0.173 ns
     - +0.174 ns
   * - hold inside the block, fast corner
     - +0.023 (-0.000) ns
     - +0.023 (-0.000) ns
     - +0.026 ns
     - +0.028 ns
   * - hold at the bank inputs, fast corner
     - +0.037 ns
     - +0.037 ns
     - +0.105 ns
     - +0.105 ns
   * - clock-pin slew, typical corner
     - 144.5 ps
     - 144.5 ps
     - 115.7 ps
     - 115.7 ps
   * - clock insertion, slow corner
     - 2.470 ns
     - 2.468 ns
     - 2.483 ns
     - 2.481 ns
   * - spread between registers, slow corner
     - 0.74 ns
     -
     - 0.590 ns
     - 0.588 ns
   * - idle over full-load cell power
     - 13.57%
     - 13.61%
     - 13.63%
     - 13.66%
   * - placed standard cells
     - 52,035
     - 52,074
     - 53,184
     - 53,222
   * - cells added or moved by the ECO
     -
     - 39 and 0
     -
     - 38 and 0

Both modes give the same hold slack. Hold, setup, clock-pin slew and the
spread (sign-off's skew between registers, without the derate) are
sign-off's. Insertion is ``scripts/clock_insertion.sh`` with the 5% derate.
Hold at the bank inputs comes from ``make timing-report`` with sign-off's
parasitics, in ``func`` and ``shift`` alike. That report reads the same
setup slack as sign-off, but its worst hold inside the block is +0.04 ns,
because it counts port budgets from another reference register than
sign-off does.

Release 1.1 meets its targets: at least +20 ps of hold at the fast corner
inside the block and at the bank inputs, setup not below +51 ps, and
clock-pin slew at most 135 ps.

The first Release 1.1 run (``9b7e32a``, repeated at ``6198d93``) and the
clock balance run differ only in the tree stage. Revision A:

.. list-table::
   :header-rows: 1

   * - figure
     - ``9b7e32a``
     - ``fa75840``
   * - setup, slow corner
     - +0.108 ns
     - +0.173 ns
   * - hold inside the block, fast corner
     - +0.025 ns
     - +0.026 ns
   * - hold at the bank inputs, fast corner
     - +0.073 ns
     - +0.105 ns
   * - spread between registers, slow corner
     - 0.760 ns
     - 0.590 ns
   * - port register skew, slow corner
     - 0.357 ns
     - 0.239 ns
   * - registers, slow corner with derate
     - 1.647 to 2.462 ns
     - 1.853 to 2.483 ns
   * - delay cells in the tree
     - 195
     - 596
   * - idle, full-load cell power
     - 4.43 mW, 32.21 mW (13.74%)
     - 4.46 mW, 32.70 mW (13.63%)
   * - sign-off power, workload
     - 33.7 mW
     - 34.2 mW

The views of both revisions were written in the run. Their clock alignment
reports give the window for the two clock pins: ``aclk`` may arrive at most
146 ps after and 170 ps before ``clk`` (78 and 186 ps in the first run, 74
and 164 ps in Release 1.0), both set by fast-corner hold between the clocks.
With the platform's 0.1.3 on the same layout and parasitics
(``make liberty-cross-check``), hold at the fast corner reads +0.062 ns and
setup at the slow corner +0.301 ns in both revisions.

Hold by stage
-------------

The flow's worst hold slack at the fast corner after each stage shows where
the margin went. Each stage reads its own parasitics, so the figures are the
flow's, not sign-off's.

.. list-table::
   :header-rows: 1

   * - stage
     - parasitics
     - Release 1.0 (0.1.3)
     - first 1.1 run (0.1.4)
     - clock balance run (0.1.4)
   * - clock tree and its repair (50 ps margin)
     - placement
     - +0.050
     - +0.050
     - +0.050
   * - global route and its repair
     - global route
     - +0.050
     - +0.047
     - +0.050
   * - detailed route
     - extracted, nominal in 1.0, spread by corner in 1.1
     - +0.020 (final report)
     - +0.001
     - +0.001
   * - routed slew and hold repair
     - extracted, spread by corner
     -
     - +0.037
     - +0.039
   * - sign-off
     - sign-off's
     - +0.023
     - +0.025
     - +0.026

About 45 ps of hold margin is lost between the global-route estimates and
the extracted wires, and the routed repair takes it back. In the first run,
the worst path before that repair went from ``cluster.center_time[94]`` to
the scan input of ``cluster.above_energy[65]``, and its capture clock passed
the region gate copy ``cluster.cluster_gate.gate_27``, which drives 63 fF
of branch buffers and wire and takes 0.195 ns at the fast corner, against
0.092 ns for the launch clock's copy with 16 fF.

The clock balance narrowed the spread between registers from 0.760 to
0.590 ns and cut the hold buffers of the global-route repair from 82 to 21,
but the worst hold slack after each stage stayed where the repair margins
put it. The margin of the routed repair decides the final hold slack, not
the spread. The repair in the clock balance run resized 32 cells and added
14 buffers for slew, and 24 hold buffers::

    [INFO FLW-0990] before repair: setup slack 0.030 ns at the slow corner, hold slack 0.001 ns at the fast corner
    [INFO RSZ-0039] Resized 32 instances.
    [INFO RSZ-0038] Inserted 14 buffers in 63 nets.
    [INFO RSZ-0032] Inserted 24 hold buffers.
    [INFO FLW-0991] hold repair: 157 cells added, resized or moved, 313 nets routed again
    [INFO FLW-0990] after repair: setup slack 0.049 ns at the slow corner, hold slack 0.039 ns at the fast corner

The flow's setup figure there is on ``scan_en`` into the scan enable of a
region gate copy. The flow's constraints leave the scan enable free, so that
shift paths get hold repair, and so time it at the functional period.
Sign-off holds ``scan_en`` at 0 in ``func`` mode and times it at the 40 ns
shift period, and reads +0.173 ns of setup on the layout.

Sign-off reads 13 ps less hold than the flow after the repair, so the
margin of 40 ps leaves +26 ps.

Not done
--------

- The spread between registers came down from 0.760 to 0.590 ns, not
  further. Its late end is under the large regions, where the clock passes
  three loaded stages of which two are the kit's only gate cell, and smaller
  regions cost more idle power than the specification allows (runs, Clock
  spread). At the tree stage the balance reached 0.380 ns; the routed wires
  spread it again, and the balance is not repeated after routing.
- The technology LEF, cell LEF and cell GDS stay the platform's. Their
  differences do not change this block, but the DEF can be read only with
  the platform's technology LEF (runs, Standard-cell views of the platform
  and the kit).
