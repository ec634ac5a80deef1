Runs
====

Each row is one run of the whole design at full size, N = 4. Timing is at the
slow corner with 5% derates and 0.2 ns setup uncertainty; WNS and TNS are
setup, hold is the worst hold slack. Until a run is extracted, its parasitics
are estimated from placement or global routing, as the column says.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - flow
     - stage reached
     - parasitics
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - trial synthesis
     - working tree after ``b516dbc``
     - ``0ca424e``
     - synthesis at N = 3, 4, 5, 6
     - none
     -
     -
     -
     -
     -
     - 604,484 um2 of cells at N = 4
   * - first placement
     - ``b516dbc``
     - ``0ca424e``
     - detailed placement
     - placement
     - -0.33
     - -0.98
     - -0.24
     -
     -
     - 51.8% utilization
   * - trial tree
     - ``b516dbc``
     - ``0ca424e``
     - clock tree and repair
     - placement
     - +0.04
     - 0.00
     - +0.04
     -
     -
     - 56% utilization
   * - trial route
     - before ``d38da64``, not committed
     - ``0ca424e`` with ORFS routing defaults
     - detailed route, fill
     - global route
     - -1.25 after repair
     - -141
     - -0.04
     - 0
     - 0
     - 58% utilization
   * - first full pass
     - ``b516dbc``
     - ``785f00f``, in progress
     - GDS and full sign-off
     - extracted
     - -0.675
     - -3.07
     - +0.015
     - 0
     - 0 (DRC deck)
     - 55.3% utilization
   * - second full pass
     - ``0df7287``
     - ``96dbbc5``
     - GDS and full sign-off
     - extracted
     - +0.160
     - 0.00
     - +0.023
     - 0
     - 0 (DRC deck)
     - 57.4% utilization
   * - revision B ECO
     - ``0df7287`` with ``eco/rtl.patch``
     - ECO on the second full pass
     - GDS and full sign-off
     - extracted
     - +0.163
     - 0.00
     - +0.023
     - 0
     - 0 (DRC deck)
     - 39 cells added
   * - Release 1.0
     - ``0df7287``, revision B with ``eco/rtl.patch``
     - ``d1c481e``, clean checkout
     - GDS and full sign-off of both revisions
     - extracted
     - +0.160, B +0.163
     - 0.00
     - +0.023
     - 0
     - 0 (DRC deck)
     - 57.4% utilization
   * - first build with the kit's Liberty
     - ``0df7287``, revision B with ``eco/rtl.patch``
     - ``3fd6270`` with the routed stage of ``1e48f6d``, clean checkout
     - GDS and full sign-off of both revisions, electrical failed
     - extracted
     - +0.197, B +0.195
     - 0.00
     - +0.034
     - 0
     - 0 (DRC deck)
     - 58.1% utilization
   * - Release 1.1
     - ``0df7287``, revision B with ``eco/rtl.patch``
     - ``9b7e32a``, clean checkout
     - GDS and full sign-off of both revisions, record failed and renewed
     - extracted
     - +0.108, B +0.106
     - 0.00
     - +0.025, B +0.029
     - 0
     - 0 (DRC deck)
     - 58.1% utilization
   * - Release 1.1, repeated
     - ``0df7287``, revision B with ``eco/rtl.patch``
     - ``6198d93``, clean checkout
     - GDS and full sign-off of both revisions, SIGNOFF PASS
     - extracted
     - +0.108, B +0.106
     - 0.00
     - +0.025, B +0.029
     - 0
     - 0 (DRC deck)
     - 58.1% utilization
   * - Release 1.1, clock balance
     - ``0df7287``, revision B with ``eco/rtl.patch``
     - ``fa75840``, clean checkout
     - GDS and full sign-off of both revisions, record failed and renewed
     - extracted
     - +0.173, B +0.174
     - 0.00
     - +0.026, B +0.028
     - 0
     - 0 (DRC deck)
     - 58.2% utilization
   * - Release 1.1, final
     - ``0df7287``, revision B with ``eco/rtl.patch``
     - ``df55a21``, clean checkout
     - GDS and full sign-off of both revisions, SIGNOFF PASS
     - extracted
     - +0.173, B +0.174
     - 0.00
     - +0.026, B +0.028
     - 0
     - 0 (DRC deck)
     - 58.2% utilization
   * - Release 1.1 layout at 150 MHz
     - ``0df7287``
     - ``df55a21``, timed by ``flow/endpoint_classes.tcl`` at 6.666 ns
     - timing only
     - extracted (sign-off's)
     - -0.303
     - -1.82
     -
     -
     -
     - 22 failing endpoints
   * - first build of the 150 MHz grade
     - ``0df7287``
     - ``7929391``
     - clock tree and repair, stopped in global route
     - placement
     - -2.091 (sign-off's constraints)
     - -188
     - +0.050
     -
     -
     - 180 failing endpoints
   * - 150 MHz trial, no buffering move in setup repair
     - ``0df7287``
     - ``dc301b3`` with ``SETUP_MOVE_SEQUENCE``, 6 threads
     - detailed route and the routed repair
     - extracted (the flow's nominal)
     - +0.093
     - 0.00
     - +0.039
     - 0
     - 0 (router)
     - 58% utilization
   * - Release 1.2 build, four levels
     - ``0df7287``, revision B with ``eco/rtl.patch``
     - ``e3cdeb7``, one build folder, 140 MHz at 8 threads, 150 MHz at 7
     - GDS and full sign-off of all four levels with ``--record``, SIGNOFF PASS
     - extracted
     - 140: +0.139, B +0.137; 150: +0.080, B +0.082
     - 0.00
     - 140: +0.031, B +0.037; 150: +0.040, B +0.040
     - 0
     - 0 (DRC deck)
     - 58.2% utilization
   * - Release 1.2 run, four levels
     - ``0df7287``, revision B with ``eco/rtl.patch``
     - ``a5d1911``, clean clone, empty build folder, ``make signoff`` (140 MHz at 8 threads, 150 MHz at 7)
     - GDS, full sign-off, own checks and views of all four levels, SIGNOFF PASS
     - extracted
     - 140: +0.139, B +0.137; 150: +0.080, B +0.082
     - 0.00
     - 140: +0.031, B +0.037; 150: +0.040, B +0.040
     - 0
     - 0 (DRC deck)
     - 58.2% utilization
   * - Release 1.3 build, four levels
     - ``7fe1541``, revision B with ``eco/rtl.patch``
     - ``7fe1541``, one build folder, ``make signoff-grade`` with ``--record``, 140 MHz at 8 threads, 150 MHz at 7
     - GDS, full sign-off, own checks and views of all four levels, SIGNOFF PASS
     - extracted
     - 140: +0.003, B +0.003; 150: +0.023, B +0.023
     - 0.00
     - 140: +0.042, B +0.042; 150: +0.036, B +0.036
     - 0
     - 0 (DRC deck)
     - 58.1% utilization
   * - Release 1.3 repeat from a clean clone
     - ``7fe1541`` (checkout of ``31ad078``)
     - ``31ad078``, empty build folder, same commands and thread counts
     - GDS, full sign-off, own checks and views of all four levels, SIGNOFF PASS
     - extracted
     - 140: +0.003, B +0.003; 150: +0.023, B +0.023
     - 0.00
     - 140: +0.042, B +0.042; 150: +0.036, B +0.036
     - 0
     - 0 (DRC deck)
     - 58.1% utilization, every database as the build's
   * - Release 1.4 build, four levels
     - ``7fe1541``, revision B with ``eco/rtl.patch``
     - ``602f33e``, one build folder, ``make final revb`` at 8 and 7 threads, ``make signoff-grade`` with ``--record`` at 6 and 5
     - GDS, full sign-off, own checks (GDS antenna check included) and views of all four levels, SIGNOFF PASS
     - extracted
     - 140: +0.164, B +0.164; 150: +0.009, B +0.009
     - 0.00
     - 140: +0.041, B +0.041; 150: +0.042, B +0.042
     - 0
     - 0 (DRC deck), 0 antenna markers
     - 58.6% utilization
   * - Release 1.4 repeat from a clean clone
     - ``7fe1541``, revision B with ``eco/rtl.patch``
     - ``dc1ecc9`` (flow of ``602f33e``), empty build folder, ``make final revb`` at 8 and 7 threads
     - GDS of all four levels; no sign-off run, inputs equal to the build's
     -
     -
     -
     -
     -
     -
     - every final database, netlist and DEF as the build's

Records
-------

.. toctree::

   trial_synthesis
   first_placement
   trial_route
   first_signoff
   second_pass
   own_check_cases
   revision_b
   mutant_survivors
   abstract_antenna
   kit_liberty
   kit_views
   release_1_0
   release_1_1
   clock_spread
   clf150_first_timing
   clf150_first_build
   release_1_2
   chip_antenna_trial
   seed_queue_proof
   release_1_3
   axi_reset_release
   reset_edges_proof
   antenna_diodes
   release_1_4
