Release 1.3
===========

Release 1.3 mends two faults of the AXI port around a reset and times
``scan_en`` at sign-off, then rebuilds all four levels (``clf``,
``clf_revb``, ``clf150``, ``clf150_revb``) from the changed RTL of commit
``7fe1541``, with revision B's ECO run again on the new databases.

Faults
------

An AXI slave must drive BVALID and RVALID low during reset. ``clf_axi``
cleared ``s_axi_bvalid`` and ``s_axi_rvalid`` only from the output of the
AXI reset synchronizer, so a response that was waiting for its ready when
``aresetn`` fell stayed valid at the next two ``aclk`` edges. The response
outputs are now cleared by ``aresetn`` itself. Flags of their own on the
synchronized reset record that a request has been answered, because a write
whose BVALID the pin had cleared looked unanswered for two edges and was
issued to the core again (the hazard of DR-15).

No port may take a transfer while the logic behind it is in reset.
``clf_regs`` reset the core at the ``clk`` edge at which it raised its link
reset, and the AXI side dropped its readies only at the next ``aclk`` edge,
so AW, W and AR could be taken one or two ``clk`` cycles into the core
reset, and such a write was answered SLVERR. The core reset now acts at the
``clk`` edge after the AXI side has answered with its own link reset, at
which it drops its readies. With the AXI side running that is the fourth or
fifth ``clk`` edge after ``rst_n`` falls, against the second before; when
the AXI side is already in reset, it is the third (Interface document,
Resets). The flop that releases the core has no
asynchronous reset any more, since the held state of the link reset, which
only a core reset enters, clears it.

The sign-off mode ``shift`` held ``scan_en`` at 1 by case analysis, so no
path from ``scan_en`` was timed at sign-off or in the hand-off SDC views,
although the flow's constraints, DR-23 and the integration notes said it
was. ``scan_en`` is now free in ``shift``, with 10 ns of the 40 ns period
outside the block, so shift and capture are timed together.

Tests
-----

``test=reset_axi`` now checks the response outputs 1 ps after ``aresetn``
falls and after every ``aclk`` edge while it is low, at 24 points spread
over the ``aclk`` period, and that a clear of ``ABORT_COUNT`` answered
before the reset is not executed again. ``test=reset_core`` offers a write
or a read at every ``clk`` cycle from six before to fourteen after the fall
of ``rst_n`` and checks that no handshake comes from the edge at which the
core reset acts until it ends, the edge of each SLVERR, and every sum due
before the core reset acts. On the RTL before the change the two runs end
with 146 and 50 misses at each ``aclk`` phase, for example::

    MISS cycle 19231: just after aresetn fell, aresetn low: s_axi_bvalid 1 s_axi_rvalid 1 s_axi_bresp 0 s_axi_rresp 0 s_axi_rdata 00000001
    MISS cycle 21600: rst_n 2 clk edges before a sum is due, core reset acting at edge 4: write taken at edge 3 with the core in reset, its sum due at edge 2 not sent

With the new AXI port but the old ``clf_regs.v``, ``test=reset_core``
still ends with 10 misses, and a copy whose ``write_waiting`` reads
``s_axi_bvalid`` again fails ``test=reset_axi`` with 12, through the
``ABORT_COUNT`` check. All twelve bench runs pass on the new RTL, and
sign-off's bench, coverage and mutants checks pass on both revisions
(survivors 5, 22, 23, 92 and 97, runs, Surviving mutants).

The bound that the specification now gives for an aborted frame's sum
(Frame control) was checked with an uncommitted copy of the model that
prints it. Over 99,504 aborted frames with no seeds queued, in the
``abort``, ``pattern``, ``edges``, ``context`` and ``reset_core`` runs at
both phases, each sum was on the link pins 12 or 13 cycles after the cycle
that aborted its frame. The bench itself does not time aborted sums.

The earlier handshake check alone could not see the early core reset,
because the readies already fell at the stated edge. The bench sees it as a
sum that is due before the core reset acts and is not sent. The late
synchronizer is not simulated, so the edges stated for it rest on reading.

Build
-----

The four levels were built in one working build folder from commit
``7fe1541``, the 140 MHz grade at 8 threads and the 150 MHz grade at 7 side
by side: ``make final revb`` for each grade from 19:35 UTC, then ``make
signoff-grade`` with ``SIGNOFF_ARGS=--record`` from 20:51 (140 MHz) and
21:00 (150 MHz). The 150 MHz grade ended at 22:19 with status 0. Each level
gave SIGNOFF PASS::

    SIGNOFF PASS clf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS clf_revb: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS clf150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS clf150_revb: 30 passed; not applicable: rebuilt, levels, faults, record

The record item is not applicable because ``--record`` wrote the figures
into ``runs/signoff.csv``. Every own check passed at each level but one. At
``clf`` the bank enable check failed in the ``reset_core`` and
``reset_axi`` runs (62 and 27 violations at each ``aclk`` phase), because
it judged bank reads from the fifth edge after ``rst_n`` fell, while the
core now runs until its reset acts::

    bank_check: cycle 7422: bank 1 read enable at cycle 7405 with no AXI read open

The check now follows the bench's acting edge (commit ``49151ef``). It was
run again on ``clf`` alone and passed all 12 runs, and it passed on the
other three levels in the build, which read the changed check. The 140 MHz
grade's ``make signoff-grade`` therefore ended with status 2. ``make
check-dropin`` passed on both revisions (454 pins, 602 pin shapes, no
difference). The views' timing models passed ``scripts/view_corners.py``
(324 delay arcs in corner order) at each level.

Global routing read +0.048 ns of setup at 140 MHz and -0.103 ns at 150 MHz,
within the limits from which detailed routing starts (-0.1 and -0.2 ns).
Detailed routing ended with no violation at both grades. Revision B's ECO
ran unchanged on the new databases::

    [INFO FLW-0976] ECO: 39 cells added, 0 start cells moved, 78 nets reconnected and routed again, 90 fillers removed and 44 placed

That line is the 140 MHz grade's. At 150 MHz the ECO added 38 cells.
Sign-off's ``frozen`` check counts 38 added and 0 moved cells at both
grades.

Figures
-------

Revision A, sign-off figures and the own checks (slow corner unless named):

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.2, 140 MHz
     - Release 1.3, 140 MHz
     - Release 1.2, 150 MHz
     - Release 1.3, 150 MHz
   * - setup
     - +0.139 ns
     - +0.003 ns
     - +0.080 ns
     - +0.023 ns
   * - hold inside the block, fast
     - +0.031 ns
     - +0.042 ns
     - +0.040 ns
     - +0.036 ns
   * - hold at the bank inputs, fast and slow
     - +0.098 and +0.329 ns
     - +0.085 and +0.244 ns
     - +0.068 and +0.248 ns
     - +0.062 and +0.231 ns
   * - clock-pin slew, typical corner
     - 107.1 ps
     - 107.8 ps
     - 120.1 ps
     - 116.3 ps
   * - insertion
     - 2.384 ns
     - 2.425 ns
     - 2.441 ns
     - 2.492 ns
   * - spread between registers
     - 0.555 ns
     - 0.515 ns
     - 0.539 ns
     - 0.593 ns
   * - port skew
     - 0.194 ns
     - 0.290 ns
     - 0.200 ns
     - 0.347 ns
   * - idle over full-load cell power
     - 13.35%
     - 13.68%
     - 13.53%
     - 13.75%
   * - full-load power (sign-off)
     - 34.1 mW
     - 34.2 mW
     - 36.5 mW
     - 36.7 mW
   * - registers
     - 6,650
     - 6,652
     - 6,650
     - 6,652
   * - placed cells
     - 53,236
     - 53,125
     - 53,170
     - 53,102
   * - wire length
     - 3.010 m
     - 2.994 m
     - 3.006 m
     - 3.002 m
   * - static IR drop
     - 0.065%
     - 0.061%
     - 0.052%
     - 0.066%

Revision B follows revision A within a few ps and tenths of a percent:
setup +0.003 and +0.023 ns, hold +0.042 and +0.036 ns at the fast corner,
bank inputs +0.085 and +0.246 ns (140 MHz) and +0.062 and +0.231 ns
(150 MHz), idle 13.72% and 13.79%, full-load power 34.1 and 36.6 mW, and
53,164 and 53,140 placed cells. Its chains hold 831 to 835 flops.

The setup margin fell at both grades. At 140 MHz the worst path is the
clock-gating check of the clustering core's region gate copies, whose
enable leaves ``cluster.marks_5[0]`` and runs through a chain of nine
``sg13g2_buf_2`` repeaters (``wire27738`` to ``wire27746``), 1.6 ns of the
path::

    Endpoint: cluster.cluster_gate.gate_3
              (rising clock gating-check end-point clocked by clk)
                                            7.8670   data required time
                                           -7.8637   data arrival time
                                            0.0033   slack (MET)

The flow read the same +0.003 ns after its routed repair. The RTL change
touches neither the clustering core nor its gates, so the loss comes from
the new placement. It was not worked on, because the target is met and the
release was due.

Sign-off now times ``scan_en`` in ``shift``. Its worst path there has
+23.8 ns of setup, into the scan enables of the AXI response flops, and no
hold path from ``scan_en`` is among the worst reported. The crossings check
takes the direct clear of the response flops by ``aresetn`` on its written
reason (scheme ``other``) and prints it as not verified.

The alignment window of the two clock pins (integration notes, Clocks)
widened at 140 MHz: ``aclk`` may arrive at most 166 ps after its ``clk``
edge and 159 ps before it, against 78 and 177 ps in Release 1.2. At
150 MHz the window is 176 ps late and 198 ps early.

``make liberty-cross-check``, run on the build after sign-off, timed each
level with the platform's older Liberty on the same layout and parasitics.
It reads +0.094 ns of setup at the slow corner and +0.063 ns of hold at the
fast corner at 140 MHz (revision B +0.094 and +0.064 ns), and +0.184 and
+0.062 ns at 150 MHz (revision B +0.184 and +0.062 ns).

Repeat from a clean clone
-------------------------

Commit ``31ad078`` was cloned into an empty folder, with an empty build
folder, and built with the same two commands as the build (``make final
revb``, then ``make signoff-grade SIGNOFF_ARGS=--record``, 140 MHz at 8
threads and 150 MHz at 7, side by side). Its RTL, scripts and settings are
``7fe1541``'s. Only documents and the first comment of the flow SDC differ,
and that comment is an input of the synthesis key, so every stage ran
again. The layouts took 1 h 20 min and the two sign-off runs with their own
checks and views another 1 h 20 min.

.. list-table::
   :header-rows: 1

   * - compared with the build
     - result
   * - sign-off
     - SIGNOFF PASS at all four levels (29, 30, 29, 30 passed)
   * - ``runs/signoff.csv`` written by ``--record``
     - unchanged, all 70 figures equal
   * - result databases, netlists, DEF and SPEF of the four levels
     - 57 of 62 files equal byte for byte (SHA-1); the four SPEF files
       differ only in their ``*DATE`` line
   * - GDS of the four levels
     - equal once the dates in the library and structure headers are zeroed
   * - hand-off views of the four levels
     - 52 of 62 files equal; the GDS, the SPEF dates and the run times and
       GDS hashes in ``signoff.json`` differ
   * - own checks
     - all passed, with the same figures (for example clock insertion
       2.425 ns, idle power 13.68%, 6652 flops on the chains at 140 MHz)

The one database that differs is the 150 MHz grade's ``5_1_grt.odb``. Its
log gives the same figures as the build's, its placement and netlist
written as DEF are equal, and the detailed route and final databases that
follow it are equal. Which of its contents differs was not looked into.

Not done
--------

The survivors' port-by-port comparison was repeated on the changed RTL
later (runs, Surviving mutants).
