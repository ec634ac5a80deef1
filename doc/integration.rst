Integration notes
=================

The block ``clf`` is the injection-background cluster classifier of the
endcap trigger ASIC. It is a hard block in IHP SG13G2 with nine
``RM_IHPSG13_1P_256x32_c2_bm_bist`` SRAM macros inside, clocked at 140 MHz by
``clk`` and at 70 MHz by ``aclk``. The chip's top level places it, feeds its
supply straps, delivers both clocks and both resets, and wires the crystal
stream from the deserializers, the injection timing, the AXI4-Lite master and
the global-trigger link to it. Its function and ports are defined in the
specification and the Interface document.

Views
-----

``make signoff`` writes the views of each revision after its sign-off run,
revision A to ``build/views`` and revision B to ``build/views/revb``. Both
hold the files below. ``make views`` alone writes the same files with the
flow's own extraction, for a look before sign-off.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``clf.gds``
     - routed layout with the SRAM layouts merged
   * - ``clf.lef``
     - abstract: outline, pins with antenna data, and obstructions, the same
       for both revisions
   * - ``clf.v``
     - final netlist with scan chains and clock tree
   * - ``clf_slow.lib``, ``clf_typ.lib``, ``clf_fast.lib``
     - timing models at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
       fast (1.32 V, -40 C) corners, each written in a session of its own;
       ``scripts/view_corners.py`` then checks that every delay arc is
       strictly slower at the slow corner than at the typical one, and there
       slower than at the fast one, so that no view carries another corner's
       delays (``make views`` stops otherwise)
   * - ``clf_slow.spef``, ``clf_typ.spef``, ``clf_fast.spef``
     - the parasitics of the sign-off run, at each corner
   * - ``clf_func.sdc``, ``clf_shift.sdc``
     - functional and scan shift constraints, each written in a session of
       its own with the clock references resolved
   * - ``reports/setup_*.rpt``, ``reports/hold_*.rpt``
     - sign-off's worst paths in each mode and corner
   * - ``reports/clock_alignment_*.rpt``
     - worst paths between ``clk`` and ``aclk`` in each mode at the slow and
       fast corners (Clocks)
   * - ``reports/signoff.json``
     - sign-off's verdict, figures and items
   * - ``reports/power_by_instance.tsv``
     - full-load power of every instance over the workload's stream
   * - ``reports/power_full_load.rpt``, ``reports/power_idle.rpt``
     - power of cells and macros by group over the workload's stream and
       over null frames, from ``scripts/idle_power.sh``

The committed constraints read the sign-off helper ``/opt/signoff/sdc.tcl``
for the mean clock arrival, so the SDC handed over is written out from a
timing session with those references resolved. The SRAM has no -40 C view,
and its -55 C view stands in at the fast corner.

The timing views are written with the kit's standard-cell Liberty (revision
0.1.4), which the flow and sign-off read too. The OpenROAD platform carries
an older copy (revision 0.1.3) with a single capacitance for each pin, and
delay tables that differ from the kit's by up to 4.2 ps (runs, Standard-cell
views of the platform and the kit). A chip timed with the platform's copy
reads the block as a little better. On the same layout and parasitics
(``make liberty-cross-check``), it gives +0.062 ns of hold at the fast
corner and +0.301 ns of setup at the slow corner in both revisions, against
sign-off's +0.026 and +0.173 ns (+0.028 and +0.174 ns in revision B) with the
kit's files (Release 1.1 run). The kit's figures are the ones that the
block is signed off with.

Every signal pin of the abstract carries antenna data:
``ANTENNAGATEAREA`` on inputs, ``ANTENNADIFFAREA`` on outputs and on the
inputs whose loads have antenna diodes, and ``ANTENNAPARTIALMETALAREA`` for
each layer of the pin's net inside the block. The gate and diffusion areas
are the sums of the kit's figures for the cell pins on the net, given on the
layer of the pin's own shape (runs, Antenna data in the block abstract).

Each gate that an input pin drives has an ``sg13g2_antennanp`` diode beside
its cell (specification, Macros), so each of the 280 inputs with a load
carries ``ANTENNADIFFAREA 2.0154``; the four address pins without a load
carry none. The diode protects the gate from a chip wire only if the
block's route joins it to the gate on a layer no higher than the one on
which the chip's wire meets the pin. That held on every net of the trial
below, by the stricter deck, but it is not guaranteed for every pin.

OpenROAD's ``check_antennas`` and ``repair_antennas`` at the chip top read
the gate and diffusion areas but not the partial metal areas (runs,
Chip-level antenna trial of the block abstract). On the Release 1.4
abstract, no net of that trial broke a rule in OpenROAD's check, and the
kit's antenna deck found no marker on the merged GDS, where the Release 1.2
abstract, without the input diodes, had given 243.2 against 200 on a
249 um Metal2 wire into ``scan_en``. The chip should still run the kit's
antenna deck on the merged GDS, with a diode counted only from the metal
that joins it, as ``make check-antenna`` does on the block.

Outline and pins
----------------

The die is 1886.88 x 1247.40 um. Signal pins lie on the die edge: the AXI
port, the injection timing, the clocks and the resets on the north edge
(Metal2), the scan ports on the south edge (Metal2), the crystal stream on
the west edge (Metal3) and the link on the east edge (Metal3). The counts,
spans and order are given in the specification (Floorplan, pins). Signals are
routed on Metal2 to Metal5 only. Above them the block draws only its
TopMetal1 supply straps and nothing on TopMetal2.

Supply
------

The block's supply pins are its TopMetal1 straps, 25 for VDD and 25 for VSS.
They are vertical, 3.0 um wide and run the full height of the die. VDD and VSS
alternate every 37.8 um, so each net repeats every 75.6 um. The first strap
(VSS) is centred at x 18.4 um and the first VDD strap at x 56.2 um. The
macros' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are connected inside the block.

The chip feeds the straps from its own TopMetal2 straps, which run
horizontally across the block and connect by TopVia2 where they cross a
strap of the same net. The block has no ring and no TopMetal2, so the whole
TopMetal2 layer over the block belongs to the chip. The kit's TM2.bR rule
applies to the chip's straps there. Two TopMetal2 lines that run side by side
for more than 50 um, one of them wider than 5 um, must be at least 5 um
apart. ``scripts/tm2_spacing.py`` measures the rule on a GDS.

The static drop is at most 3% of the supply on each rail, from the pads to
any cell. The block's drop and the chip's drop add, so the 3% is split
evenly.

.. list-table::
   :header-rows: 1

   * - part
     - from
     - to
     - share
   * - block
     - the crossings of the chip's TopMetal2 straps with the block's
       TopMetal1 straps
     - every cell and macro supply pin
     - 1.5%
   * - chip
     - the pads
     - those crossings
     - 1.5%

The block is analysed with its feeds at the crossings only, so the drop along
each TopMetal1 strap between two crossings is the block's. The analysis takes
the chip's TopMetal2 straps as horizontal, VSS centred at y 18.4 um and VDD at
y 56.2 um, each net every 75.6 um, the same pitch and phase as the block's
straps. A chip grid with a coarser pitch must allow for the longer stretches
of TopMetal1 between crossings. ``scripts/power_sources.py`` writes these
feed points for sign-off (400 for VDD, 425 for VSS).

.. list-table:: Worst static drop in the block (runs, Release 1.1)
   :header-rows: 1

   * - revision
     - VDD
     - VSS
   * - A
     - 0.558 mV (0.047%)
     - 0.569 mV (0.047%)
   * - B
     - 0.557 mV (0.046%)
     - 0.568 mV (0.047%)

Sign-off computes the drop at 1.20 V with each revision's power over the
workload (33.7 and 33.6 mW). The worst point of each rail is a clock buffer
at about (1209, 901) um. Both revisions are well within the block's 1.5%.

Clocks
------

``clk`` (140 MHz, 7.142 ns) and ``aclk`` (70 MHz, 14.284 ns) enter at the
middle of the north edge. ``aclk`` is divided from ``clk`` at the chip top,
and its rising edges must coincide with every other rising edge of ``clk``
at the block's pins. Which ``clk`` edge that is does not matter. The block's
constraints define ``aclk`` on its own port with that phase, and the chip's
constraints must give the ``aclk`` port the divided clock, or its phase, at
the block boundary. Skew between the two pins comes out of the margin of the
paths between the two clocks, which are timed as synchronous paths, so the
chip's own timing must cover it.

The chip must hold the two clock pins within the window below, which the
worst paths between the clocks give. An ``aclk`` edge that arrives later
than its ``clk`` edge adds to the setup slack of paths from ``clk`` to
``aclk`` and takes the same from their hold slack, and the reverse holds for
paths from ``aclk`` to ``clk``. The slacks are those of sign-off's layout,
parasitics and constraints, uncertainty included, in both revisions and in
both modes (``reports/clock_alignment_*.rpt`` of the views, Release 1.4
build).

.. list-table:: Worst slack between the clocks, ``func`` mode (ps)
   :header-rows: 1

   * - path
     - check
     - slow, A
     - fast, A
     - slow, B
     - fast, B
     - bounds
   * - ``clk`` to ``aclk``
     - setup
     - 2282
     - 2945
     - 2279
     - 2944
     - how early ``aclk`` may be
   * - ``clk`` to ``aclk``
     - hold
     - 536
     - 155
     - 537
     - 155
     - how late ``aclk`` may be
   * - ``aclk`` to ``clk``
     - setup
     - 2959
     - 5376
     - 2961
     - 5376
     - how late ``aclk`` may be
   * - ``aclk`` to ``clk``
     - hold
     - 464
     - 169
     - 463
     - 169
     - how early ``aclk`` may be

The ``aclk`` pin's edge may therefore arrive at most 155 ps after and at most
169 ps before the matching ``clk`` edge, at every corner. Both limits are
set by hold at the fast corner. In ``shift`` mode the hold slacks are the
same and the setup slacks larger. The window holds for the views of the
Release 1.4 build, and each rebuild of the layout has its own. The 150 MHz
grade allows 167 ps after and 172 ps before (runs, Release 1.4).

Insertion delay from either clock pin to the registers is at most 2.7 ns at
the slow corner, to match the deserializers' capture flops. The ``aclk`` tree
is balanced against the ``clk`` tree. In the Release 1.4 build the latest
sink is at 2.411 ns on ``clk`` and 1.944 ns on ``aclk`` at the slow corner
(1.943 ns in revision B). The mean arrival at the registers, from which the
port budgets count, is 1.986 ns on ``clk`` (1.987 ns in revision B) and
1.771 ns on ``aclk`` (1.771 ns). The specification (Clock structure) gives the tree's
figures.

During scan shift both pins must carry the same 25 MHz clock in phase, so
the divider on the chip must be bypassed in shift.

Resets
------

``rst_n`` (core) and ``aresetn`` (AXI side) are active low and may be
asserted and released at any time, without regard to either clock. Each pin
feeds a two-flop synchronizer in its own clock domain, and the reset acts
inside only after that synchronizer, so both clocks must run while either
reset is asserted. The exception is ``aresetn``, which also clears
``s_axi_bvalid``, ``s_axi_rvalid`` and their response and data outputs
directly, as AXI requires. A core reset acts once the AXI port is closed,
at the ``clk`` edge given in the Interface document (Resets). Each pin must stay low for at least its minimum time, given there.
The wires from the reset pins are bounded to one ``clk`` period inside the
block, and the pins carry no hold check. In test mode both resets bypass
their synchronizers and must change only while the clocks are stopped.

Port timing
-----------

The ports are timed with the budgets of the specification (Timing budgets),
counted from the mean clock arrival at the block's registers and with minimum
delays of 0. The chip must deliver every input and take every output within
the outside share of those budgets. Every output is driven directly by a
register. The block is timed with inputs driven by ``sg13g2_buf_4`` and with
output loads of 10 fF (20 fF on ``link_*``), and the chip must not drive a
port more weakly or load it more heavily.

Scan
----

The block has full scan in 8 chains, from ``scan_in[7:0]`` to
``scan_out[7:0]`` on the south edge. In revision A of the Release 1.4 build
the chains hold 6,652 flops, 832 in the odd chains and 831 in the even ones,
and chain 7 passes from the ``clk`` tree to the ``aclk`` tree through the one
lockup latch. Revision B's chains hold 831 to 835 flops (Revision B).
``scan_en`` selects shift and opens
every clock gate, and ``test_mode`` makes the resets bypass their
synchronizers. Shift and capture run at 25 MHz (40 ns) on both clocks in
phase, with 10 ns of each period outside the block on every scan and
functional port, ``scan_en`` included. The sign-off mode ``shift`` and its
SDC view time both with ``scan_en`` free.
Each ``scan_out`` bit is gated by ``scan_en``, so it is 0 outside shift. In
functional operation ``scan_en`` and ``test_mode`` must be held low.

Revision B
----------

Revision B adds the dead-crystal mask to revision A. A set spare bit of a
calibration word forces that crystal's calibrated energy to zero
(specification, Revision B). It waits for the detector group's approval of
the masking policy, so both revisions are delivered, each with its own set of
views. The clock tree, the macros and the pins are frozen, so both revisions
share the outline, the pins, the supply straps and the LEF abstract, and the
chip can take either. The netlist, Liberty, SPEF and GDS differ.

Revision B is an ECO on revision A's routed database (``flow/eco_revb.tcl``).
It adds 39 cells and moves none: a flop and a mask gate in each lane, and 23
buffers that carry the spare bit from the read register to the flop. The
eight flops join the scan chains right after the window flags of their
lanes, so chains 0, 1, 6 and 7 grow by one to three flops, and the scan
patterns differ between the revisions.

Speed grade at 150 MHz
----------------------

The 150 MHz grade (``clf150`` and ``clf150_revb``) takes the same place on
the chip. Its abstract has the size, pin names, directions, layers and shapes
of the 140 MHz block's, supply straps included, which ``make check-dropin``
compares on both revisions' LEF files after the two grades are signed off.
``make signoff`` writes its views to ``build/views_clf150`` and
``build/views_clf150/revb``, with the files listed under Views.

Its timing views and constraints are at 150 MHz: ``clk`` at 6.666 ns and
``aclk`` at 13.332 ns, divided by two at the chip top with the phase given
under Clocks. The port budgets outside the block are the same in ns, so the
chip must meet the same input and output delays at the shorter period. The
other rules of these notes apply unchanged. In the Release 1.4 build the
latest sink is at 2.500 ns on ``clk`` at the slow corner (2.499 ns in
revision B), and the mean arrival at the registers, from which the port
budgets count, is 2.006 ns on ``clk`` and 1.702 ns on ``aclk`` in both
revisions. The alignment window of the two
clock pins is read from ``reports/clock_alignment_*.rpt`` of the grade's
views in the same way as for the 140 MHz block.
