Release 1.4
===========

Release 1.4 adds antenna diodes beside the SRAM pins and on the loads of the
SRAM outputs and the input ports, and a GDS antenna check among the own
checks (runs, Antenna diodes beside the macros). It rebuilds all four
levels (``clf``, ``clf_revb``, ``clf150``, ``clf150_revb``) with the flow of
commit ``602f33e``. The RTL, the constraints and the flow up to the clock
tree are those of Release 1.3, and revision B's ECO ran unchanged apart from
the diode rule, which added no diode.

Build
-----

The four levels were built in one working build folder that started empty,
the 140 MHz grade at 8 threads and the 150 MHz grade at 7 side by side:

- ``make cts`` for each grade from 14:29 UTC, on the working tree of
  ``59f87ad``, whose inputs to these stages are those of ``602f33e``;
- ``make final revb`` for each grade on the working tree that became
  ``602f33e``. A first start stopped at the global routing hook on a Tcl
  variable read inside the flow's procedure, and the fixed hook restarted
  from that stage. Global routing ended at 15:06, revision A at 15:26 and
  15:32, revision B at 15:32 and 15:40;
- ``make check-antenna`` on three of the four final GDS files at once,
  on one thread each, and on the fourth when its ECO had ended;
- ``make signoff-grade`` with ``SIGNOFF_ARGS=--record``, at 6 threads
  (140 MHz, 15:35 to 16:39) and 5 threads (150 MHz, 15:41 to 16:44), so
  that the antenna checks had cores of their own. The thread count of the
  sign-off runs does not enter the layout.

The own checks of ``make signoff-grade`` found the antenna reports of the
same GDS and deck and judged them again without a new run. Each level gave
SIGNOFF PASS::

    SIGNOFF PASS clf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS clf_revb: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS clf150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS clf150_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check passed at each level: the four-state reset check, scan
shift (6,652 flops in revision A, 6,660 in revision B), utilization
(53.80% and 53.82% placed), clock insertion, idle power, TopMetal2 spacing,
bank enables and the GDS antenna check (0 markers). ``make check-dropin``
passed on both revisions (454 pins, no difference). ``make timing-report``
was run on each level afterwards for the bank inputs.

Global routing read +0.063 ns of setup at 140 MHz and -0.125 ns at
150 MHz, within the limits from which detailed routing starts. Detailed
routing and each antenna round ended with no violation. The routed hold
repair logged::

    [INFO FLW-0990] after repair: setup slack 0.164 ns at the slow corner, hold slack 0.041 ns at the fast corner

at 140 MHz. Revision B's ECO added 38 cells at 140 MHz and 39 at 150 MHz,
moved none, and added no diode.

Figures
-------

Revision A, sign-off figures and the own checks (slow corner unless named):

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.3, 140 MHz
     - Release 1.4, 140 MHz
     - Release 1.3, 150 MHz
     - Release 1.4, 150 MHz
   * - setup
     - +0.003 ns
     - +0.164 ns
     - +0.023 ns
     - +0.009 ns
   * - hold inside the block, fast
     - +0.042 ns
     - +0.041 ns
     - +0.036 ns
     - +0.042 ns
   * - hold at the bank inputs, fast and slow
     - +0.085 and +0.244 ns
     - +0.085 and +0.258 ns
     - +0.062 and +0.231 ns
     - +0.068 and +0.268 ns
   * - clock-pin slew, typical corner
     - 107.8 ps
     - 108.4 ps
     - 116.3 ps
     - 124.2 ps
   * - insertion
     - 2.425 ns
     - 2.411 ns
     - 2.492 ns
     - 2.500 ns
   * - spread between registers
     - 0.515 ns
     - 0.519 ns
     - 0.593 ns
     - 0.594 ns
   * - port skew
     - 0.290 ns
     - 0.281 ns
     - 0.347 ns
     - 0.346 ns
   * - idle over full-load cell power
     - 13.68%
     - 13.71%
     - 13.75%
     - 13.79%
   * - full-load power (sign-off)
     - 34.2 mW
     - 34.3 mW
     - 36.7 mW
     - 36.7 mW
   * - placed cells
     - 53,125
     - 55,138
     - 53,102
     - 55,135
   * - cell area
     - 899,238 um2
     - 910,197 um2
     -
     - 911,613 um2
   * - wire length
     - 2.994 m
     - 3.004 m
     - 3.002 m
     - 3.010 m
   * - static IR drop
     - 0.061%
     - 0.059%
     - 0.066%
     - 0.066%
   * - GDS antenna markers
     - not run
     - 0
     - not run
     - 0

Revision B follows revision A: setup +0.164 and +0.009 ns, hold +0.041 and
+0.042 ns at the fast corner, bank inputs +0.085 and +0.260 ns (140 MHz)
and +0.068 and +0.268 ns (150 MHz), idle 13.75% and 13.83%, full-load power
34.2 and 36.6 mW, 55,176 and 55,174 placed cells, and 0 antenna markers.
Its chains hold 831 to 835 flops.

The added cells are the diodes: 1,954 from the rule, the top-ups after the
hold repair (11 and 8) and those of ``repair_antennas``. Each is 5.44 um2,
and the cell area grew by 10,959 um2 at 140 MHz.

At 140 MHz the worst setup path is now the enable of the bank 4 lane gate
(+0.164 ns); the clustering core's region gate copies, worst in Release
1.3, follow at +0.172 ns. At 150 MHz the worst is the cluster energy sum,
from ``cluster.center_energy[210]`` to ``cluster.sum_energy[96]``::

    Endpoint: cluster.sum_energy[96]$_DFFE_PN0P_
              (rising edge-triggered flip-flop clocked by clk)
                                            8.0064   data required time
                                           -7.9977   data arrival time
                                            0.0087   slack (MET)

Its launching clock pin is at 2.282 ns and its capturing one at 1.835 ns
after the edge. No net of either path, launching clock included, carries a
diode (read off the final databases with a one-off OpenROAD script), so the
changes come from the new global and detailed routes and the repairs on
them. No fix was tried on either grade.

The alignment window of the two clock pins (integration notes, Clocks) is
155 ps late and 169 ps early at 140 MHz, against 166 and 159 ps in Release
1.3, and 167 ps late and 172 ps early at 150 MHz, against 176 and 198 ps.

Repeat from a clean clone
-------------------------

Commit ``dc1ecc9``, which has the flow of ``602f33e``, was cloned into an
empty folder with an empty build folder, and ``make final revb`` ran for
each grade at 8 and 7 threads side by side, from 17:16 to 18:19 UTC. The
stage keys of all four final databases were those of the build.

.. list-table::
   :header-rows: 1

   * - compared with the build
     - result
   * - ``3_place.odb``, ``4_cts.odb``, ``5_route.odb`` of revision A, and
       ``6_final.odb``, ``6_final.v`` and ``6_final.def`` of all four levels
     - equal byte for byte
   * - GDS of the four levels
     - equal once the dates in the library and structure headers are zeroed
   * - ``5_1_grt.odb`` of both grades
     - differ; the route and final databases after them are equal. Which of
       their contents differs was not looked into.

Sign-off, the own checks and the views were not run on the repeat, since
their inputs are equal to the build's. Commit ``6330e8a`` changed a comment
of ``flow/antenna_diodes.tcl``, which is an input of the global routing key,
so a build of later commits reruns from global routing.

Not done
--------

``make liberty-cross-check``
and ``make clock-report`` were not run on this build. The chip-level antenna
trial was run on revision A's abstract at 140 MHz only.
