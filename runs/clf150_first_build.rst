First build of the 150 MHz grade
================================

The first build of ``clf150`` (commit ``7929391``, 7 threads) changed only
the period and the bound on ``scan_en`` and ``test_mode`` from the 140 MHz
flow. It was stopped during global routing.

The netlist came out of synthesis with the same cells as the 140 MHz one, and
placement met timing with ideal clocks (+0.039 ns, against +0.436 ns at
140 MHz). After the clock tree, the flow's setup repair failed:

.. code-block:: text

   Iter | Removed | Resized | Inserted | ... |   WNS  |  StTNS |  EnTNS | Viol | Worst
   final|       5 |      63 |       37 | ... | -1.087 |  -40.4 |   -2.1 |   14 | _77855_/GATE
   [INFO FLW-0964] rebuffer chains: 23 links removed, 76 left after the second repair

Counted with sign-off's constraints at the tree stage
(``flow/endpoint_classes.tcl``, placement parasitics), 174 of the 180
failing endpoints were gate enables:

.. list-table::
   :header-rows: 1

   * - class
     - failing
     - worst (ns)
     - TNS (ns)
   * - region gate enables
     - 38
     - -2.091
     - -66.2
   * - fine gate enables
     - 136
     - -1.163
     - -122.1
   * - clustering core
     - 2
     - -0.025
     - -0.03
   * - port paths
     - 4
     - -0.006
     - -0.02

The cause was the repair itself. The enable of ``_77855_`` (a region gate
with eight copies over 1,200 um) is formed at 4.17 ns and was sent across the
die through 45 ``rebuffer`` cells in series, each ``sg13g2_buf_1``::

     2    0.012    0.283    0.272    4.165 v _72984_/Y (sg13g2_nand4_1)
     1    0.009    0.066    0.221    4.386 v rebuffer29336/X (sg13g2_buf_1)
     ...
     1    0.014    0.054    0.137    9.580 v wire27881/X (sg13g2_buf_2)
                   0.054    0.001    9.581 v _77855__7/GATE (sg13g2_slgcp_1)

The 140 MHz flow met its period before the buffering move reached these
nets. At 150 MHz the move ran on them, added a link at each pass, and the
chain removal after the first repair only let the second repair build new
ones. The enable drivers of the gate copies were traced back through their
buffers on this database: 45 drivers reach copies more than 500 um away, and
only this one (and two shorter ones, of 16 and 11 links) had a chain.

Repair without the buffering move
---------------------------------

The trial that followed (6 threads, from the same placement) left the
buffering move out of setup repair, so that repair removes, sizes, swaps,
clones and splits only. The wire repeaters that ``repair_design`` puts on the
long enables are then sized rather than rebuilt. The tree-stage repair ended
at +0.003 ns with no violation and no rebuffer chain, and with sign-off's
constraints only five port paths remained, at -0.006 ns at worst.

Global routing read the worst path 0.18 ns short, into
``output_stage.frame_sum[22]`` through the frame sum's adders. Detailed
routing was started from there, and the extracted layout was better than the
estimate:

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - TNS (ns)
     - hold (ns)
   * - tree and repair
     - +0.001
     - 0.00
     - +0.050
   * - global route, after its two repairs
     - -0.177
     - -0.73
     - +0.005
   * - routed, before the routed repair
     - +0.131
     -
     - -0.001
   * - routed, after the routed repair
     - +0.093
     -
     - +0.039

The routed figures are the flow's own, on its nominal extraction. The router
ended with no violation. The move set was kept for the grade
(``flow/clf150.mk``), and detailed routing of the grade starts from -0.2 ns
at global routing rather than -0.1 ns. The 140 MHz grade keeps its repair as
released.
