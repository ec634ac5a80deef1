Release 1.1
===========

Release 1.1 rebuilds both revisions with the kit's standard-cell Liberty
(revision 0.1.4) at every step: synthesis, placement, the clock tree,
routing, the views and sign-off, which takes it through ``[[corner]]`` entries
in ``signoff/clf_common.toml``. The RTL and the locked limits are those of
Release 1.0. Three changes to the flow came with it.

- A stage after detailed routing (``flow/route_hold.tcl``) extracts the
  routed wires, spreads their capacitance by 12% either way for the slow and
  fast corners as sign-off does, repairs slew and then hold with a 40 ps
  margin, and routes the changed nets again.
- A fine gate copy drives at most four registers within 30 um, where it was
  five within 36 um.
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

No plain sign-off run has yet compared these databases with the renewed
file, and the clean-clone run has not been repeated.

Figures
-------

Release 1.0's figures are those of its own run, timed with the platform's
revision 0.1.3, and in parentheses with the kit's 0.1.4 on the same layout
(runs, Timing with the kit's Liberty). Release 1.1's figures are from the
clean-clone run of ``9b7e32a``.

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
     - +0.108 ns
     - +0.106 ns
   * - hold inside the block, fast corner
     - +0.023 (-0.000) ns
     - +0.023 (-0.000) ns
     - +0.025 ns
     - +0.029 ns
   * - hold at the bank inputs, fast corner
     - +0.037 ns
     - +0.037 ns
     - +0.073 ns
     - +0.073 ns
   * - clock-pin slew, typical corner
     - 144.5 ps
     - 144.5 ps
     - 116.6 ps
     - 116.6 ps
   * - clock insertion, slow corner
     - 2.470 ns
     - 2.468 ns
     - 2.462 ns
     - 2.462 ns
   * - idle over full-load cell power
     - 13.57%
     - 13.61%
     - 13.74%
     - 13.78%
   * - placed standard cells
     - 52,035
     - 52,074
     - 52,980
     - 53,018
   * - cells added or moved by the ECO
     -
     - 39 and 0
     -
     - 38 and 0

Both modes give the same hold slack. Hold and setup are sign-off's. Hold
at the bank inputs comes from ``make timing-report`` with sign-off's
parasitics, in ``func`` and ``shift`` alike. That report reads the same
setup slack as sign-off, but its worst hold inside the block is +0.01 ns,
on the ``scan_in[4]`` port, whose budget it counts from another reference
register than sign-off does.

Release 1.1 meets its targets: at least +20 ps of hold at the
fast corner inside the block and at the bank inputs, setup not below
+51 ps, and clock-pin slew at most 135 ps.

The views of both revisions were written again on the run's databases with
``4e1c7e7``. Their clock alignment reports give the window for the two clock
pins: ``aclk`` may arrive at most 78 ps after and 186 ps before ``clk``
(74 and 164 ps in Release 1.0), both set by fast-corner hold between the
clocks. With the platform's 0.1.3 on the same layout and parasitics
(``make liberty-cross-check``), hold at the fast corner reads +0.057 ns and
setup at the slow corner +0.236 ns in revision A.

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
     - Release 1.1 (0.1.4)
   * - clock tree and its repair (50 ps margin)
     - placement
     - +0.050
     - +0.050
   * - global route and its repair
     - global route
     - +0.050
     - +0.047
   * - detailed route
     - extracted, nominal in 1.0, spread by corner in 1.1
     - +0.020 (final report)
     - +0.001
   * - routed slew and hold repair
     - extracted, spread by corner
     -
     - +0.037
   * - sign-off
     - sign-off's
     - +0.023
     - +0.025

About 45 ps of hold margin is lost between the global-route estimates and
the extracted wires, and the routed repair now takes it back. On the worst
path before that repair, from ``cluster.center_time[94]`` to the scan input
of ``cluster.above_energy[65]``, the capture clock passes the region gate copy
``cluster.cluster_gate.gate_27``, which drives 63 fF of branch buffers and
wire and takes 0.195 ns at the fast corner, against 0.092 ns for the launch
clock's copy with 16 fF. The tree's plan is about 40 fF for each copy. Such
copies are one cause of the 0.76 ns spread between registers at the slow
corner (0.74 ns in Release 1.0), which this release did not bring down.
Fewer branch buffers for each region copy, or a smaller span, would narrow
it, at the cost of more gate copies running in idle.

The repair in the clean-clone run resized 39 cells and added 16 buffers for
slew, and 28 hold buffers::

    [INFO FLW-0990] before repair: setup slack 0.158 ns at the slow corner, hold slack 0.001 ns at the fast corner
    [INFO RSZ-0039] Resized 39 instances.
    [INFO RSZ-0038] Inserted 16 buffers in 71 nets.
    [INFO RSZ-0032] Inserted 28 hold buffers.
    [INFO FLW-0991] hold repair: 194 cells added, resized or moved, 427 nets routed again
    [INFO FLW-0990] after repair: setup slack 0.108 ns at the slow corner, hold slack 0.037 ns at the fast corner

Sign-off reads 12 ps less hold than the flow after the repair, so the
margin of 40 ps leaves +25 ps.

Not done
--------

- The spread between registers was not reduced (above).
- The technology LEF, cell LEF and cell GDS stay the platform's. Their
  differences do not change this block, but the DEF can be read only with
  the platform's technology LEF (runs, Standard-cell views of the platform
  and the kit).
- The clean-clone run was not repeated after the record was renewed, and
  no plain sign-off run has compared its databases with the new record.
