Release 1.1 layout at 150 MHz
=============================

The routed revision A database of Release 1.1 (clean clone of ``df55a21``)
was timed at a ``clk`` period of 6.666 ns before any work on the 150 MHz
grade. ``flow/endpoint_classes.tcl`` read it with sign-off's functional
constraints (``scan_en`` and ``test_mode`` held low), the slow corner with
5% derates and 0.2 ns setup uncertainty, and the slow-corner parasitics of
the Release 1.1 sign-off run. It counts every failing endpoint by class. A
clock gate is a region copy where a trunk buffer clocks it and a fine copy
where a branch buffer below a region copy does. A path from an input port
is classed by its port. As in sign-off, the parasitics are read before the
constraints, because the constraints pick the ports' reference register (the
one nearest the mean clock arrival) when they are read. A first count that
read them the other way round took a reference 0.07 ns earlier and gave 15
failing endpoints, with the port paths at -0.099 ns.

Result
------

Twenty-two endpoints fail, far fewer than the plan expected, and the worst
is -0.303 ns.

.. list-table::
   :header-rows: 1

   * - class
     - failing
     - worst (ns)
     - TNS (ns)
   * - region gate enables
     - 1
     - -0.303
     - -0.303
   * - fine gate enables
     - 4
     - -0.079
     - -0.315
   * - clustering core
     - 1
     - -0.039
     - -0.039
   * - gain multiply after the bank read register
     - 0
     -
     -
   * - classifiers and background word
     - 0
     -
     -
   * - port paths (``xtal_``, ``inj_``)
     - 13
     - -0.168
     - -0.995
   * - AXI
     - 0
     -
     -
   * - other (seed queue)
     - 3
     - -0.057
     - -0.165

The worst path is a region gate enable from ``cluster.marks_5[1]``. Its
logic ends at 3.909 ns, and the enable then crosses the die to the gate
through 20 repeaters, mostly ``sg13g2_buf_1``::

     2    0.015    0.328    0.391    3.909 v _72984_/Y (sg13g2_nand4_1)
     1    0.019    0.075    0.270    4.179 v wire27518/X (sg13g2_buf_2)
     ...
     1    0.017    0.102    0.187    7.652 v wire27493/X (sg13g2_buf_1)
                   0.102    0.002    7.654 v _77855_/GATE (sg13g2_slgcp_1)
                                    -0.303   slack (VIOLATED)

The port paths are the enables of the input gates, fed by ``xtal_data``,
and the ``input_stage.crystal_live`` registers. On the worst, the hold delay
cell at the input costs 0.613 ns ahead of the enable logic, and the gate is
clocked 0.38 ns before the reference register::

                            3.600    5.711 v input external delay
     1    0.003    0.058    0.613    6.327 v hold28385/X (sg13g2_dlygate4sd3_1)
     ...
                   0.079    0.001    7.506 v _77871_/GATE (sg13g2_slgcp_1)
                                    -0.168   slack (VIOLATED)

The seed queue and the clustering core fail through weak fan-out trees
(``sg13g2_buf_1`` and ``sg13g2_buf_2`` at slews of 0.3 to 0.37 ns) that the
140 MHz repair had no reason to size.

The flow's view
---------------

The flow leaves ``scan_en`` and ``test_mode`` free. Timed so, with the same
parasitics, ``scan_en`` reaches a classifier's clock gate (``SCE``) through
24 buffers at -0.235 ns, which would be the flow's second worst endpoint and
is no real path: sign-off holds ``scan_en`` low in ``func`` and times it at
40 ns in ``shift``.

Plan of the first build
-----------------------

Every failing class is one that repair at the grade's period should reach.
The first build of ``clf150`` therefore changes only the period (synthesis,
flow and sign-off) and bounds ``scan_en`` and ``test_mode`` by the 40 ns
shift period in the flow's constraints, with the same RTL, floorplan, tree
and repair scripts. Its endpoint classes are counted again at placement and
after the clock tree. Useful skew, extra gate copies and RTL changes are held
back until a class is seen to remain.
