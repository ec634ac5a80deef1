Chip-level antenna trial of the block abstract
==============================================

The abstract ``clf.lef`` carries antenna data on every signal pin (runs,
Antenna data in the block abstract), but it had not been used in an antenna
check at chip level. ``scripts/chip_antenna_trial.tcl`` builds a small chip
top in OpenROAD around the abstract, routes twelve nets across the block
edge, runs ``check_antennas`` and ``repair_antennas`` on them, and can then
stream the chip with the block's GDS and run the kit's antenna deck. It was
run as::

    ABSTRACT=build/views/clf.lef OUT=/var/cache/clf/chip_antenna DECK=1 \
        openroad -exit scripts/chip_antenna_trial.tcl

The abstract was that of revision A in the Release 1.2 build (runs, Release
1.2). Its figures differ from those in the record of the Release 1.1 layout
(2,091 statements against 2,093, and a gate area of 0.1807 um2 on
``inj_phase[2]`` against 0.2132), because the layout differs.

The script reads the kit's technology and cell LEF and the abstract, and
writes a copy of the abstract without its 2,091 ``ANTENNA`` statements into
the output folder. The copy is renamed ``clf_stripped`` so that both load
into one database. After routing, the block instance is swapped to the
stripped master and checked, then swapped back and checked again, so that
both checks see exactly the same wires. The OpenROAD part takes 8 seconds on
2 threads with a peak of 0.8 GB.

Chip top
--------

The die is 2846.88 x 2497.32 um. The block is placed at (480, 249.9) in R0
as a fixed macro, 480 um from the west and east die edges, 249.9 um from the
south edge and 1000 um from the north edge. The rows are cut around it with
a 10 um halo. Tracks are those of the block (0.48 um across and 0.42 um up
on Metal1 to Metal5), and signals are routed on Metal2 to Metal5 with
``global_route`` and ``detailed_route``.

Each net joins one block pin to a far end. A top port is a bare wire end, so
its net has no diffusion on the top level. The drivers and loads are
``sg13g2_buf_4`` cells (output diffusion 1.4136 um2, input gate 0.3146 um2).
The router kept every net on Metal2 and Metal3, except ``frame_port``, which
also uses Metal4. The nets to the ports above ``inj_phase[2]``,
``inj_phase[1]`` and ``clk`` and below ``scan_en`` are single straight Metal2
wires. The die margins were chosen so that the wires to ``clk`` and
``scan_en`` pass the check by less than the block's own Metal2 on those nets.

.. list-table::
   :header-rows: 1

   * - net
     - block pin
     - far end
     - top wire (um)
     - block figures (um2)
   * - ``phase_port``
     - ``inj_phase[2]``
     - port, north edge
     - Metal2 999.4
     - gate 0.1807
   * - ``control_port``
     - ``inj_phase[1]``
     - port, north edge
     - Metal2 999.4
     - gate 0.1807
   * - ``turn_port``
     - ``inj_turn[0]``
     - port, west edge
     - Metal2 498.0, Metal3 1338.0
     - gate 0.1807, diffusion 2.0154
   * - ``clock_port``
     - ``clk``
     - port, north edge
     - Metal2 999.4
     - gate 1.4508
   * - ``araddr_port``
     - ``s_axi_araddr[0]``
     - port, north edge
     - Metal2 999.8, Metal3 837.5
     - gate 0
   * - ``scan_port``
     - ``scan_en``
     - port, south edge
     - Metal2 249.3
     - gate 0.3146
   * - ``frame_port``
     - ``xtal_frame_start``
     - port, west edge
     - Metal2 2.9, Metal3 480.1, Metal4 472.9
     - gate 0.3146, diffusion 2.0154
   * - ``valid_driver``
     - ``xtal_valid``
     - driver
     - Metal2 1032.4, Metal3 378.6
     - gate 0.3146
   * - ``reset_driver``
     - ``aresetn``
     - driver
     - Metal2 802.1, Metal3 1234.1
     - gate 0.1807
   * - ``esum_load``
     - ``link_esum[0]``
     - load
     - Metal2 1621.2, Metal3 385.8
     - diffusion 0.7086
   * - ``bresp_load``
     - ``s_axi_bresp[0]``
     - load
     - Metal2 406.0, Metal3 1122.2
     - diffusion 0.2992
   * - ``rdata_load``
     - ``s_axi_rdata[1]``
     - load
     - Metal2 304.4, Metal3 1240.8
     - diffusion 0.7086

OpenROAD check
--------------

The table gives the worst cumulative area ratio that ``check_antennas``
reports for each net, with its layer and the limit that applies. The limit
is 200 without diffusion on the net, and the technology LEF's
piecewise-linear limit of the diffusion area otherwise (5,984 at 0.2992
um2, 14,172 at 0.7086, 28,272 at 1.4136, 40,308 at 2.0154 and 68,580 at
3.4290). A net without a gate is not checked.

.. list-table::
   :header-rows: 1

   * - net
     - with the abstract's data
     - stripped abstract
     - after repair
   * - ``phase_port``
     - 1106.36 / 200 on Metal2, violated
     - not checked
     - 1107.48 / 40308, diode ``ANTENNA_1``
   * - ``control_port``
     - 1106.36 / 200 on Metal2, violated
     - not checked
     - 1107.48 / 40308, diode ``ANTENNA_2``
   * - ``turn_port``
     - 2032.72 / 40308 on Metal3
     - not checked
     - unchanged
   * - ``clock_port``
     - 137.80 / 200 on Metal2
     - not checked
     - unchanged
   * - ``araddr_port``
     - not checked
     - not checked
     - unchanged
   * - ``scan_port``
     - 158.60 / 200 on Metal2
     - not checked
     - unchanged
   * - ``frame_port``
     - 605.78 / 40308 on Metal4
     - not checked
     - unchanged
   * - ``valid_driver``
     - 240.86 / 28272 on Metal3
     - not checked
     - unchanged
   * - ``reset_driver``
     - 887.59 / 200 on Metal2, violated
     - not checked
     - 2254.91 / 68580 on Metal3, diode ``ANTENNA_3``
   * - ``esum_load``
     - 246.08 / 14172 on Metal3
     - 246.08 / 200 on Metal3, violated
     - unchanged
   * - ``bresp_load``
     - 714.09 / 5984 on Metal3
     - 714.09 / 200 on Metal3, violated
     - unchanged
   * - ``rdata_load``
     - 789.46 / 14172 on Metal3
     - 789.46 / 200 on Metal3, violated
     - unchanged

From the log, where the check with the stripped abstract comes first::

    [INFO ANT-0002] Found 3 net violations.
    [INFO ANT-0001] Found 3 pin violations.
    [INFO ANT-0002] Found 3 net violations.
    [INFO ANT-0001] Found 3 pin violations.
    first route: 3 nets break a rule with the abstract's antenna data, 3 without
    [INFO GRT-0012] Found 3 antenna violations.
    [INFO GRT-0015] Inserted 3 diodes.
    [INFO GRT-0009] rerouting 3 nets.
    [INFO ANT-0002] Found 0 net violations.
    repair round 1: 0 nets break a rule

``repair_antennas`` placed the three ``sg13g2_antennanp`` diodes at y =
1508.22 um, in the first row above the block's north edge, and the second
detailed route joined them to their nets.

The checker reads the block's gate and diffusion figures. With the stripped
abstract, the nine input nets are not checked at all, because the block pin
has no gate, and the three output nets break the rule at their load, because
the block's driver has no diffusion. Without antenna data, every net into the
block would pass unchecked, and every net out of it would get diodes that it
does not need. With the data, the diffusion that the abstract gives on
``inj_turn[0]`` and ``xtal_frame_start`` (their antenna diodes) and on the
three outputs raises the limit as the technology LEF's table does. The two
pins with ``ANTENNAGATEAREA 0`` are skipped, which is right, since nothing
inside the block is connected to them.

Hand check
----------

The routes of ``phase_port`` and ``scan_port`` in the routed DEF are single
Metal2 wires 0.20 um wide, without end extensions::

    - phase_port ( PIN phase_port ) ( block inj_phase[2] ) + USE SIGNAL
      + ROUTED Metal2 ( 1336800 1497300 0 ) ( * 2496900 0 ) ;
    - scan_port ( PIN scan_port ) ( block scan_en ) + USE SIGNAL
      + ROUTED Metal2 ( 1418400 420 0 ) ( * 249900 0 ) ;

.. list-table::
   :header-rows: 1

   * - figure
     - ``phase_port``
     - ``clock_port``
     - ``scan_port``
   * - top wire on Metal2 (um2)
     - 0.20 x 999.60 = 199.92
     - 0.20 x 999.60 = 199.92
     - 0.20 x 249.48 = 49.90
   * - ``ANTENNAGATEAREA`` (um2)
     - 0.1807
     - 1.4508
     - 0.3146
   * - top wire over gate
     - 1106.36
     - 137.80
     - 158.60
   * - ``check_antennas``, Metal2
     - 1106.36
     - 137.80
     - 158.60
   * - ``ANTENNAPARTIALMETALAREA`` Metal1, Metal2 (um2)
     - 0.0609, 16.3058
     - 0.0609, 124.0038
     - 0.0609, 26.2730
   * - with the block's metal added
     - 1196.94
     - 223.31
     - 242.31

The checker's figure is the top wire alone over the block's gate area, to
the last digit. It does not add the block's partial metal area, and on the
other nets, too, the reported ratios follow from the top wire by layer and
the via pads alone. With the block's Metal1 and Metal2 added, ``clk`` and
``scan_en`` would be over the limit of 200. The kit's deck shows which of the
two really is.

Kit antenna deck
----------------

With ``DECK`` set, the script streams the repaired chip with
``def2stream.py`` of OpenROAD-flow-scripts, the kit's KLayout technology and
layer map, and the block's ``build/views/clf.gds``, then runs the kit's
antenna deck in deep mode on 2 threads. The merge reports four cells of the
kit's SRAM layout as missing. They are bit-cell frames that are empty in the
kit's own SRAM GDS as well, and the script lets them through by name. The
whole run took 19 minutes, nearly all of it in the deck, with a peak of 5.1
GB in KLayout. On the block's GDS alone the deck gives no marker.

On the repaired chip, which ``check_antennas`` passes, the deck finds one
gate over the limit. Its 18 markers are the three fingers (0.3146 um2
together) of the gate that ``scan_en`` drives, 129 um inside the block's
south edge, once for each rule from ``Ant.b_Metal2`` to
``Ant.b_TopMetal2``::

    <category>'Ant.b_Metal2'</category>
    <value>polygon: (1420.065,379.01;1420.065,379.75;1420.195,379.75;1420.195,379.01)</value>
    <value>[#has_diode] float: 0</value>
    <value>[#m1_ratio] float: 0.58645899555</value>
    <value>[#m2_ratio] float: 242.647806739</value>
    <value>[#sum_m1_m2] float: 243.234265734</value>

The deck's Metal2 ratio of 242.65 is the hand figure with the block's metal
(242.31) plus the port shape beyond the wire end and the via pads. So
``scan_port`` passes ``check_antennas`` at 158.60 and breaks the kit's rule
at 243.23 in the GDS. ``clock_port`` is not flagged by either. Its pin's
Metal2 leaves by Via2 inside the block, so the chip wire joins the gate of
``clk`` only through Metal3 (see below).

An earlier layout from the same script (die 2667.42 um tall, block at y =
420, eleven nets, without ``scan_port`` and ``control_port``) routed
``phase_port`` as the same straight Metal2 wire of 999.6 um, which
``check_antennas`` flagged at 1106.36. The deck on that chip before repair
gave no marker at all, so the gate of ``inj_phase[2]`` is not on that wire
while Metal2 is etched.

What the block's layout shows
-----------------------------

The abstract places each pin's gate area on the layer of the pin's own
shape, which tells the checker that the gate is joined to the pin as soon as
that layer is made. A one-off KLayout query of the block's GDS looked at the
Metal2 piece that touches each of the 86 Metal2 input pins with a gate. In 30
of them it goes down through Via1, so the gate is joined on Metal2. In the
other 56 it goes up through Via2 first, so the gate is joined on Metal3 or
higher, and a chip wire on Metal2 is not yet connected to any gate while
Metal2 is etched.

.. list-table::
   :header-rows: 1

   * - pin
     - Metal2 piece at the pin (um2)
     - leaves by
     - gate joined on
   * - ``inj_phase[2]``
     - 16.24
     - Via2
     - Metal3 or higher
   * - ``inj_phase[1]``
     - 17.75
     - Via1
     - Metal2
   * - ``clk``
     - 0.37
     - Via2
     - Metal3 or higher
   * - ``aresetn``
     - 0.45
     - Via2
     - Metal3 or higher
   * - ``scan_en``
     - 26.36
     - Via1
     - Metal2

Weaknesses found
----------------

OpenROAD's ``check_antennas`` reads ``ANTENNAGATEAREA`` and
``ANTENNADIFFAREA`` of the block's pins but ignores
``ANTENNAPARTIALMETALAREA``. On a pin whose gate is joined on the pin's own
layer, every ratio is therefore low by the block's metal on that layer over
its gate area. This is 83.5 for ``scan_en`` and 97.8 for ``inj_phase[1]``,
so a chip net into such a pin can pass ``check_antennas`` at well under the
limit and still break the rule in the GDS, as ``scan_port`` does. The chip
top should check the merged GDS with the kit's deck, or repair with a
margin that covers the block's own metal, about half the limit for these
pins (``repair_antennas -ratio_margin 50``, which applies to every net).

On the 56 pins whose gate is joined only above the pin's layer, the check is
pessimistic instead. ``phase_port`` and ``reset_driver`` were flagged on
Metal2 and given diodes, although by the block's layout no gate is on their
Metal2 at that step.
The abstract's partial metal areas, too, are the whole metal of the pin's
net on each layer, whatever the step at which that metal joins the gate. For
``inj_turn[1]`` they add up to 519.9 times the gate area, although the
block's own antenna check passes that net. A tool that adds these figures
would flag every chip net into ``inj_turn[1]``. Both errors are on the safe
side. The abstract could carry each gate area on the lowest layer on which
the gate is joined to the pin, and the metal below that layer only.

What was not checked
--------------------

Revision B's abstract was not run separately, since it is identical to
revision A's byte for byte. Only twelve nets were routed, all on Metal2 to
Metal4. No cut ratio came near its limit, and side areas are not in the
kit's rules. The chip top has no power grid, so the block's ``TopMetal1``
straps are not connected. Whether OpenROAD would place a gate area given on
a layer above the pin's own at that layer was not tried.

Release 1.3 abstract
--------------------

``make antenna-trial`` was run again on the abstract of revision A in the
Release 1.3 build, which carries 2,060 ``ANTENNA`` statements. The target
first failed after the deck had run, because the kit's deck took the
relative report path under ``build/chip_antenna`` from the layout's own
folder. The script now makes the output folder absolute. In the second run
``repair_antennas`` placed diodes on ``phase_port``, ``control_port``,
``scan_port`` and ``reset_driver``, as on the Release 1.2 abstract, and the
kit's deck found 0 markers on the repaired chip. The per-net tables above
were not made again for this abstract.

Release 1.4 abstract
--------------------

``make antenna-trial`` was run on the abstract of revision A in the Release
1.4 build (runs, Antenna diodes beside the macros). Each of its 280 inputs
with a load now carries ``ANTENNADIFFAREA 2.0154``, the diffusion of the
diode beside each gate that the pin drives, so the limit on those nets is
the technology LEF's 40,308 instead of 200. The first route gave::

    first route: 0 nets break a rule with the abstract's antenna data, 3 without
    kit antenna deck: 0 markers

The three nets are the outputs, read with the stripped abstract.
``repair_antennas`` therefore added no diode; ``scan_port`` now reads 234.03
against 40,308 on Metal2. The kit's deck found no marker on the merged GDS.
The stricter copy of the deck that ``make check-antenna`` runs, which counts
a diode only from the metal that joins it, was run once on the same GDS::

    CHECKS_DIR=... scripts/antenna_gds.sh build/chip_antenna/chip.gds chip build/chip_antenna/repaired.odb

It ran in 484 s and gave 0 markers. So in this trial each chip wire into an
input reached its gate only together with, or after, that gate's diode. The
per-net tables above were not made again for this abstract, and the Hand
check and the layout query above describe the Release 1.2 abstract.
