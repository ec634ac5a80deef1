Antenna diodes beside the macros
================================

A gate counts a driver's or a diode's diffusion only from the metal layer
that joins it. The SRAM's input gates lie inside the macro, and the SRAM's
LEF gives its own metal on an address pin as up to 72 times the pin's gate
area (``A_ADDR[3]``), over a third of the kit's antenna ratio of 200, before
the route adds any.
Sign-off's antenna check runs OpenROAD's ``check_antennas``, which reads only
the SRAM's LEF figures. The kit's ``antenna.drc`` counts a net's diode on
every layer once any layer joins it. Neither shows a gate whose metal,
summed up the layers with the SRAM's own, passes the ratio before a diode
is joined to it. This record covers the diodes that the flow places for
that, and the GDS check that shows the result.

Change
------

``flow/antenna_diodes.tcl`` (commit ``602f33e``) puts an ``sg13g2_antennanp``
beside each SRAM input pin and beside each gate input on a net that an SRAM
output or an input port of the block drives (specification, Macros):

.. list-table::
   :header-rows: 1

   * - pins
     - diodes
     - where
   * - SRAM inputs, 154 on each of the nine banks
     - 1,386
     - one row out from the halo on the pin's side, then the nearest free
       site
   * - gate inputs on the 288 nets of the banks' ``A_DOUT`` bits
     - 288
     - beside the gate's cell
   * - gate inputs on the 280 input ports that have a load
     - 280
     - beside the gate's cell

The diodes are placed in the hook before global routing, with every other
cell locked, so that only the diodes move. The same function runs again
after the hold repair that follows detailed routing, and in revision B's
ECO (on fillers, like the ECO's other cells), and adds a diode for any pin
whose net has none within 40 um of it. A stage fails if a pin is still
without one. ``repair_antennas`` still runs after each detailed route, for
the nets whose drivers and gates both lie in the block. The fanout bound
is lifted from global routing on, as it already was after detailed routing,
because the resizer counts a diode as fanout and sign-off does not. Write
data nets that feed eight banks carry 16 loads with their diodes.

A trial of the hook on the 140 MHz clock tree database, before the build,
found 73 pins whose diode the legalizer could place no nearer than 20 um,
49 of them bank inputs and 24 loads of input ports. It put every diode
within 37.9 um. The bound of 40 um was
set from that trial; it is not a rule of the kit. Of the 1,954 pins in that
trial, 364 had their diode within 5 um, 536 within 5 to 10 um, 981 within
10 to 20 um and 73 within 20 to 40 um. A diode more than a few um away
protects its gate only if the router joins it on a low layer, and the GDS
check below is what shows that it did.

The build logs give (140 MHz grade first, then 150 MHz)::

    [INFO FLW-0951] before global route: 1954 diodes added (macro_input 1386, macro_output_load 288, input_port_load 280); 1954 pins with a diode, farthest 37.9 um
    [INFO FLW-0951] after hold repair: 11 diodes added (macro_input 11); 1954 pins with a diode, farthest 38.9 um
    [INFO FLW-0951] ECO: 0 diodes added (); 1954 pins with a diode, farthest 38.9 um

    [INFO FLW-0951] before global route: 1954 diodes added (macro_input 1386, macro_output_load 288, input_port_load 280); 1954 pins with a diode, farthest 38.6 um
    [INFO FLW-0951] after hold repair: 8 diodes added (macro_input 8); 1954 pins with a diode, farthest 38.6 um
    [INFO FLW-0951] ECO: 0 diodes added (); 1954 pins with a diode, farthest 38.6 um

The hold repair put buffers in front of 11 and 8 bank inputs, so those pins
got new nets and new diodes. The diodes left on the buffers' input nets
stay, unused by the rule. The final GDS of ``clf`` holds 2,015
``sg13g2_antennanp`` cells, the rest from ``repair_antennas``.

``make picture`` also draws ``clf_diodes.png`` (``flow/diode_picture.py``):
the diodes beside bank 4's address and control pins, with Metal1 to Metal4.
The copy in ``runs/clf_diodes_1_4.png`` is from this build.

.. image:: clf_diodes_1_4.png

GDS check
---------

``make check-antenna`` (``scripts/antenna_gds.sh``) copies the kit's
``antenna.drc`` into the check's folder at run time and edits it so that a
layer's metal counts against a gate unless a diode of more than 0.16 um2 is
joined to the gate through that layer or a lower one, and so that no net is
taken as protected as a whole. Each edit must be found once in the copy,
else the check fails. The copy runs on the final GDS with the SRAMs' own
layout, and any marker of any rule fails the check. The limit is the kit's
200. The check is one of the own checks that ``make signoff-grade`` runs,
and it keeps its report with a digest of the GDS and the deck, so that it
judges again without a new run while neither changes.

On one thread the deck took 485 to 509 s a level. On the four levels of the
Release 1.4 build:

.. list-table::
   :header-rows: 1

   * - level
     - markers
   * - ``clf``
     - 0
   * - ``clf_revb``
     - 0
   * - ``clf150``
     - 0
   * - ``clf150_revb``
     - 0

Failing inputs
--------------

``make check-cases`` builds two small layouts (``tests/cases/antenna_gds``):
one nMOS gate of 0.065 um2 under 24 um2 of Metal1, a ratio of 369, and a
1 um2 n+ diode. In ``joined_high`` the diode meets the gate's Metal1 only
through Metal2. The check fails it with an ``Ant.b_Metal1`` marker at 369,
and with the same ratio on every higher layer; the kit's own deck gives no
marker. In ``joined_low`` the Metal1 runs to the diode, and the check
passes.

The check was also run once on a copy of the 140 MHz ``clf`` GDS from which
all 2,015 diodes had been deleted (a KLayout script, not committed). It
found 162 markers: 2 on Metal2, 16 on Metal3 and 36 on each of Metal4,
Metal5, TopMetal1 and TopMetal2. 88 of them lie inside seven of the nine
banks (0, 1, 2, 4, 6, 7 and 8), at ratios of 203 to 362. The other 74 lie
on standard cells (clock gates, buffers, a multiplexer and an AND gate), at
ratios up to 543, on nets that the layout protects with the diodes of the
rule (the input ports' buffers) or of ``repair_antennas``. The
same layout with its diodes gives none.

Not done
--------

The check was not run on a layout without the diodes other than the copy
above, whose routes keep the wires that joined the diodes. The chip-level
trial of the abstract is in its own record (runs, Chip-level antenna trial
of the block abstract).
