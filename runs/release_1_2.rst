Release 1.2
===========

Release 1.2 adds the 150 MHz grade (``clf150`` and ``clf150_revb``) and
rebuilds the 140 MHz levels (``clf`` and ``clf_revb``), whose shared
constraints and routed repair changed for the grade. The RTL is that of
``0df7287``. The release run, ``make signoff`` from a clean clone of
``a5d1911`` with an empty build folder, built all four levels, the 140 MHz
grade at 8 threads and the 150 MHz grade at 7 side by side, and each level
gave SIGNOFF PASS. Every own check of the four levels passed, the views of
all four were written, and ``make check-dropin`` passed on both revisions.

.. image:: clf150_routed.png
   :width: 600

Release run
-----------

The clone's build folder was empty, and ``make signoff`` ran with its
default thread counts. It started at 07:32 and ended at 10:44 UTC, with exit
status 0::

    SIGNOFF PASS clf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS clf_revb: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS clf150: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS clf150_revb: 31 passed; not applicable: rebuilt, levels, faults

Sign-off compared each level's figures with the record in
``runs/signoff.csv``, which came from the Release 1.2 build below, and every
figure of the four reports equals that build's to the last digit. The own
checks (x-check, scan shift, utilization, clock insertion, idle power,
TM2.bR spacing and bank enables) passed for each level, and no
``=== check-... FAILED`` line is in either grade's log. The views' timing
models passed ``scripts/view_corners.py`` (324 delay arcs, none out of
corner order) at each level. The abstract, netlist, Liberty and SDC views
of all four levels are byte for byte those of the Release 1.2 build.

Commit ``a5d1911`` differs from the build's flow ``e3cdeb7`` in documents
and in the views' corner check alone. ``make timing-report`` and ``make
picture`` were run in the release clone after the release run, for the hold
at the bank inputs and for the pictures (``clf_routed_1_2.png`` and
``clf_revb_eco_1_2.png`` of revision A and B at 140 MHz, and
``clf150_routed.png`` above, which is unchanged).

Release 1.2 build
-----------------

Before the release run, the four levels were built in one working build
folder from the flow of commit ``e3cdeb7``, at the same thread counts, and
each revision was signed off with ``--record``. All four gave SIGNOFF PASS
and every own check passed. The stages ran as ``make signoff-grade`` started
them, with one change. Once both revision A sign-off runs were under way,
the revision B runs were started beside them by hand, with the same
command, to gain time. Running four sign-off runs and the power checks at
once ran the machine out of memory, and the first ``clf_revb`` run was
killed and run again. The first ``clf150`` run failed its power and IR
checks without running them, because the configuration named the full-load
run ``test=workload`` while the grade's bench runs carry
``+period_ns=6.666``. The full-load run is now named by each level's
configuration, and the run was repeated. The views of the 150 MHz grade
were written after the runs, revision A before revision B.

Changes
-------

- The 150 MHz grade's period file (``constraints/clf150.sdc``), its flow
  settings (``flow/clf150.mk``), its configurations and design descriptions.
- Setup repair of the grade without the buffering move (runs, First build of
  the 150 MHz grade).
- The flow bounds ``scan_en`` and ``test_mode`` by the 40 ns shift period
  (DR-23). Both grades.
- The slew repair after detailed routing uses only ``sg13g2_buf_4`` and
  larger buffers, and lifts the fanout bound there. Both grades. The 140 MHz
  rebuild with the earlier repair failed sign-off: a ``sg13g2_buf_1`` that
  the repair put on ``lanes[1]``'s bank data input 28 routed 520 um to
  0.630 ns, over the macro's 0.595 ns, and another, splitting a gate enable
  for its antenna diodes, left setup at -0.035 ns. With only those buffers
  barred, the repair drove a 600 um enable from a delay cell at 1.17 ns and
  setup fell to -0.561 ns in the flow's extraction.
- ``flow/timing_report.tcl`` and ``flow/liberty_cross_check.tcl`` read the
  parasitics ahead of the constraints, as sign-off does, so that their port
  paths use sign-off's reference register.

Figures
-------

The release run and the build gave the same figures. Revision A, sign-off
figures and the own checks (slow corner unless named):

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.1, 140 MHz
     - Release 1.2, 140 MHz
     - Release 1.2, 150 MHz
   * - setup
     - +0.173 ns
     - +0.139 ns
     - +0.080 ns
   * - hold inside the block, fast
     - +0.026 ns
     - +0.031 ns
     - +0.040 ns
   * - hold at the bank inputs, fast and slow
     - +0.105 and +0.342 ns
     - +0.098 and +0.329 ns
     - +0.068 and +0.248 ns
   * - clock-pin slew, typical corner
     - 115.7 ps
     - 107.1 ps
     - 120.1 ps
   * - insertion
     - 2.483 ns
     - 2.384 ns
     - 2.441 ns
   * - spread between registers
     - 0.590 ns
     - 0.555 ns
     - 0.539 ns
   * - port skew
     - 0.239 ns
     - 0.194 ns
     - 0.200 ns
   * - idle over full-load cell power
     - 13.63%
     - 13.35%
     - 13.53%
   * - full-load power (sign-off)
     - 34.2 mW
     - 34.1 mW
     - 36.5 mW
   * - placed cells
     - 53,184
     - 53,236
     - 53,170
   * - wire length
     - 3.016 m
     - 3.010 m
     - 3.006 m
   * - static IR drop
     - 0.049%
     - 0.065%
     - 0.052%

Revision B:

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.1, 140 MHz
     - Release 1.2, 140 MHz
     - Release 1.2, 150 MHz
   * - setup
     - +0.174 ns
     - +0.137 ns
     - +0.082 ns
   * - hold inside the block, fast
     - +0.028 ns
     - +0.037 ns
     - +0.040 ns
   * - hold at the bank inputs, fast and slow
     - +0.105 ns fast
     - +0.099 and +0.331 ns
     - +0.068 and +0.247 ns
   * - clock-pin slew, typical corner
     - 115.7 ps
     - 107.1 ps
     - 120.1 ps
   * - insertion
     - 2.481 ns
     - 2.385 ns
     - 2.441 ns
   * - spread between registers
     - 0.588 ns
     - 0.555 ns
     - 0.539 ns
   * - idle over full-load cell power
     - 13.66%
     - 13.39%
     - 13.57%
   * - full-load power (sign-off)
     - 34.1 mW
     - 34.0 mW
     - 36.4 mW
   * - placed cells
     - 53,222
     - 53,275
     - 53,208
   * - cells added and moved by the ECO
     - 38 and 0
     - 39 and 0
     - 37 and 0
   * - wire length, and its growth over revision A
     - 3.023 m, 6.8 mm
     - 3.017 m, 7.3 mm
     - 3.013 m, 7.0 mm

Hold at the bank inputs is from ``make timing-report`` on sign-off's
parasitics, and the idle figures from ``scripts/idle_power.sh``. Slew,
spread and port skew are sign-off's ``clock_slew_ps``, ``clock_skew_ns``
and ``port_skew_ns``. Power is sign-off's over the workload's stream, at the
grade's clock. At 150 MHz both the idle and the full-load power rise by
about the ratio of the clocks, so the idle share stays near 13.5%.

The 150 MHz grade's timing, counted by ``flow/endpoint_classes.tcl`` with
sign-off's constraints and parasitics on the final revision A database, has
no failing endpoint in any class, against 22 on the Release 1.1 layout at
the same period (runs, Release 1.1 layout at 150 MHz). The worst endpoint of
the flow's setup repair at each stage of the grade is a functional one
(``input_stage.crystal_live[6]`` after the tree, ``output_stage.frame_sum[22]``
at global routing), and no flow report of the grade has a path from
``scan_en``.

The drop-in comparison (``make check-dropin``) passed for both revisions,
in the build and in the release run: the same size, 454 pins and 602 pin
shapes, with no difference.

The alignment window of the two clock pins (integration notes, Clocks)
narrowed at 140 MHz. ``aclk`` may now arrive at most 78 ps after its ``clk``
edge (79 ps in revision B), against 146 ps in Release 1.1, and at most
177 ps before it. At 150 MHz the window is 151 ps late and 191 ps early.
Both limits are hold slacks at the fast corner between the clocks, read from
the views' ``clock_alignment`` reports, which are the same in the release
run.

``make liberty-cross-check`` timed revision A of both grades with the
platform's older Liberty on the same layout and parasitics. At 140 MHz it
reads +0.304 ns of setup at the slow corner and +0.062 ns of hold at the
fast corner, and at 150 MHz +0.139 and +0.065 ns, in both cases better than
sign-off with the kit's Liberty. Revision B, cross-checked in the release
clone after the release run, reads +0.303 and +0.062 ns at 140 MHz and
+0.139 and +0.065 ns at 150 MHz.

Not done
--------

The release run does not run ``make timing-report``, ``make
liberty-cross-check`` or ``make antenna-trial``. The first two were run in
the release clone afterwards, and the antenna trial on the abstract of the
earlier build, which is byte for byte the release run's (runs, Chip-level
antenna trial of the block abstract).
