Timing with the kit's Liberty
=============================

The flow and sign-off read the standard-cell Liberty that the OpenROAD
platform carries, which is revision 0.1.3 of the kit's files. The kit itself
holds revision 0.1.4. Their delay and constraint tables differ by a few
picoseconds in ten cells (runs, Standard-cell views of the platform and the
kit), and 0.1.4 gives each input pin's capacitance as a range (for example
0.00265 to 0.00305 pF where 0.1.3 gives 0.00288 pF), so a timer takes the smaller
figure on early paths and the larger one on late paths. This came to light
while the views' clock alignment report was being built. The views then read
0.1.4 and gave 29 ps less hold slack between ``clk`` and ``aclk`` than
sign-off did. They now read the platform's copy, like the flow and sign-off.

``make kit-liberty-report`` times the final layout of a revision with the
kit's 0.1.4 files, sign-off's parasitics and constraints, in each mode at the
slow and fast corners. It was run on the working build's final databases of
both revisions (the same DEF as the Release 1.0 run) with the parasitics of
the working build's sign-off runs.

.. list-table:: Worst slack, ``func`` mode (ns)
   :header-rows: 1

   * - revision
     - Liberty
     - setup, slow
     - hold, slow
     - hold, fast
   * - A
     - platform 0.1.3 (sign-off)
     - +0.160
     - +0.046
     - +0.023
   * - A
     - kit 0.1.4
     - +0.051
     - +0.010
     - -0.000 (-0.1 ps)
   * - B
     - platform 0.1.3 (sign-off)
     - +0.163
     - +0.046
     - +0.023
   * - B
     - kit 0.1.4
     - +0.054
     - +0.009
     - -0.000 (-0.4 ps)

``shift`` mode gives the same hold figures. Three endpoints have less than
10 ps of hold slack at the fast corner with 0.1.4, all in the clustering
core's row buffer::

    hold under 10 ps: cluster.row_energy[248]$_DFFE_PN0P_/SCD -0.0001
    hold under 10 ps: cluster.row_energy[185]$_DFFE_PN0P_/D 0.0013
    hold under 10 ps: cluster.row_energy[249]$_DFFE_PN0P_/SCD 0.0077

The worst is a scan path straight from ``lanes[5].calibration.crystal_3[22]``
to the scan input of ``cluster.row_energy[248]``, with no logic between. Its
data path is the same with both files to within 1 ps. The difference is in
the clock network: with 0.1.4 the launch clock arrives 12 ps earlier
(0.635 ns against 0.647 ns) and the capture clock 16 ps later (0.866 ns
against 0.850 ns), because the clock buffers drive the smaller capacitance on
the early path and the larger one on the late path.

Nothing was changed in the layout. Sign-off judges the block with the
platform's files, and both revisions pass there. A fix would be a hold margin
of about 10 ps more in the flow's repair, or delay on these three paths, and
either needs a full rebuild of both revisions. This stays open as a weakness,
and the integration notes tell the chip what to allow for.

Release 1.1 rebuilt both revisions with the kit's 0.1.4 files in the flow,
the views and sign-off (runs, Release 1.1). ``make kit-liberty-report`` gave
way to ``make liberty-cross-check``, which times the final layout with the
platform's 0.1.3 copy instead. On the layout of the first Release 1.1 run
(``9b7e32a``), with that run's sign-off parasitics, it gives +0.057 ns of
hold at the fast corner and +0.236 ns of setup at the slow corner in
revision A, and +0.057 and +0.234 ns in revision B, in both modes, where
sign-off reads +0.025 and +0.108 ns (+0.029 and +0.106 ns in B) with the
kit's files. On the final Release 1.1 layout (clock balance run,
``fa75840``) it gives +0.062 and +0.301 ns in both revisions, where sign-off
reads +0.026 and +0.173 ns (+0.028 and +0.174 ns in B). The older copy
still reads the block as better by about 35 ps of hold.
