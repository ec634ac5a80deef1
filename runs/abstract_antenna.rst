Antenna data in the block abstract
==================================

The abstract ``clf.lef`` that the views hand to the chip top carried no
antenna data, so the chip's router and antenna check had no figures for the
gates and diffusion behind the block's pins. The abstract view now annotates every signal pin.
``flow/views.tcl`` writes the bare abstract with ``write_abstract_lef`` and
sources ``flow/abstract_antenna.tcl``, which adds the statements after each
pin's ``DIRECTION`` and ``USE`` lines and renames the result to ``clf.lef``
only after it has been read back.

.. list-table::
   :header-rows: 1

   * - statement
     - pins
     - figure
   * - ``ANTENNAGATEAREA``
     - inputs, clocks included
     - sum of the kit's ``ANTENNAGATEAREA`` over the cell pins on the pin's net
   * - ``ANTENNADIFFAREA``
     - outputs, and inputs with an antenna diode
     - the kit's ``ANTENNADIFFAREA`` of the driver's output, or of the diode
   * - ``ANTENNAPARTIALMETALAREA``
     - every routed pin, one statement per layer
     - drawn metal of the pin's net on that layer

The gate and diffusion figures name the layer of the pin's own shape (Metal2
on the north and south edges, Metal3 on the east and west edges). Cell
figures come from the kit's standard-cell LEF, and from the SRAM's LEF for
any SRAM pin on the net. A one-off ``openroad -python`` comparison found the
472 gate and diffusion entries of these two LEFs equal to the
``dbMTerm`` antenna data in revision A's routed database.

The metal of a layer is the area of the union of the net's wire segments as
drawn (width by length plus the end extensions, which the router sets to half
the width, or to zero at the die edge), the via pads on the routing layers
above and below each via, and the router's minimum-area patches. Overlaps are
counted once. Cell pin shapes, the block pin's own port shape and cut areas
are not counted, and no ``ANTENNAPARTIALCUTAREA`` is written.

Runs
----

Only the abstract view was run, on the working tree of commit ``9a8483a``,
with 4 threads and into a scratch folder, once on
``build/flow/results/ihp-sg13g2/clf/base/6_final.odb`` (revision A) and once
on ``build/flow/results/ihp-sg13g2/clf/revb/6_final.odb`` (revision B). Each
took 6 to 8 seconds. Both logs end with::

    antenna metal        pins 448  min     1.1958  max   138.3635  total    2410.0517
    antenna input_gate   pins 284  min     0.0000  max     1.4508  total      50.4868
    antenna output_diff  pins 168  min     0.2992  max     0.7086  total     118.2116
    antenna input_diff   pins   1  min     2.0154  max     2.0154  total       2.0154
    [INFO ODB-0227] LEF file: .../sg13g2_tech.lef, created 19 layers, 70 vias
    [INFO ODB-0227] LEF file: .../clf_antenna.lef, created 1 library cells
    antenna figures read back on 452 signal pins

The metal line gives each pin's metal summed over its layers. The read-back
is a fresh ``openroad`` session that reads the kit's technology LEF and the
annotated abstract, then writes the macro out again from its database with
``odb::write_lef``. It must give no warning or error, and the antenna
statements of every signal pin must equal those written. The two abstracts
are identical byte for byte, so the revision B ECO left the figures of every
pin unchanged.

.. list-table::
   :header-rows: 1

   * - ``clf.lef``
     - before
     - after
   * - pins with antenna data
     - 0 of 452
     - 452 of 452
   * - antenna statements
     - 0
     - 2093

Figures by layer, in um2, counted from revision A's annotated abstract:

.. list-table::
   :header-rows: 1

   * - statement
     - layer
     - pins
     - min
     - max
     - total
   * - ``ANTENNAGATEAREA``
     - Metal2
     - 90
     - 0.0000
     - 1.4508 (``clk``)
     - 15.1762
   * - ``ANTENNAGATEAREA``
     - Metal3
     - 194
     - 0.1092
     - 0.3146 (``xtal_frame_start``)
     - 35.3106
   * - ``ANTENNADIFFAREA``
     - Metal2
     - 49
     - 0.2992 (``s_axi_bresp[0]``)
     - 0.7086
     - 33.8882
   * - ``ANTENNADIFFAREA``
     - Metal3
     - 120
     - 0.7086
     - 2.0154 (``xtal_frame_start``)
     - 86.3388
   * - ``ANTENNAPARTIALMETALAREA``
     - Metal1
     - 448
     - 0.0609
     - 0.1218
     - 27.3441
   * - ``ANTENNAPARTIALMETALAREA``
     - Metal2
     - 448
     - 0.1459
     - 97.3046 (``clk``)
     - 1001.1954
   * - ``ANTENNAPARTIALMETALAREA``
     - Metal3
     - 411
     - 0.1250
     - 16.4330 (``xtal_data[165]``)
     - 905.2246
   * - ``ANTENNAPARTIALMETALAREA``
     - Metal4
     - 47
     - 0.2918
     - 69.2740 (``xtal_frame_start``)
     - 465.4316
   * - ``ANTENNAPARTIALMETALAREA``
     - Metal5
     - 2
     - 3.5020
     - 7.3540 (``s_axi_rdata[1]``)
     - 10.8560

Pins checked by hand
--------------------

The cells on each net were taken from revision A's netlist
``build/flow/results/ihp-sg13g2/clf/base/6_final.v`` and their figures from
the kit's standard-cell LEF.

.. list-table::
   :header-rows: 1

   * - pin
     - cell on the net
     - kit figure (um2)
     - sum
     - abstract
   * - ``inj_phase[2]`` (input)
     - ``input805`` ``sg13g2_buf_2`` pin A
     - gate 0.2132
     - 0.2132
     - ``ANTENNAGATEAREA 0.2132 LAYER Metal2``
   * - ``link_esum[0]`` (output)
     - ``output1072`` ``sg13g2_buf_1`` pin X
     - diffusion 0.7086
     - 0.7086
     - ``ANTENNADIFFAREA 0.7086 LAYER Metal3``
   * - ``clk`` (input)
     - ``clkbuf_0_clk`` ``sg13g2_buf_16`` pin A
     - gate 1.4508
     - 1.4508
     - ``ANTENNAGATEAREA 1.4508 LAYER Metal2``

Note that the netlist does not list antenna diodes, because they are physical
cells. The routed database also connects ``ANTENNA_14`` (``sg13g2_antennanp``,
diffusion 2.0154) to ``xtal_frame_start``, beside ``input1070``
(``sg13g2_buf_4``, gate 0.3146), so that pin carries both figures.

The metal of ``inj_phase[2]`` was summed by hand from the net's route in the
final DEF: one Metal2 segment from the pin, one Metal3 segment, a Via2 at each
end of it, a Via1 down to the buffer and a minimum-area patch on Metal2.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes (um2)
     - sum
     - abstract
   * - Metal1
     - Via1 pad 0.29 x 0.21 = 0.0609
     - 0.0609
     - 0.0609
   * - Metal2
     - segment 0.20 x 13.12 = 2.6240, first Via2 pad outside it 0.0119,
       Via1 and Via2 pads at the buffer 0.21 x 0.29 = 0.0609, patch
       0.20 x 0.57 less 0.029 inside the pads = 0.0850
     - 2.7818
     - 2.7818
   * - Metal3
     - segment 8.36 x 0.20 = 1.6720, Via2 pads outside it 2 x 0.0090
     - 1.6900
     - 1.6900

Figures that could not be derived
---------------------------------

None in either revision. Four inputs (``s_axi_araddr[1:0]`` and
``s_axi_awaddr[1:0]``) have a net with no cell and no wire in the routed
database, so they carry ``ANTENNAGATEAREA 0`` and no metal. The script stops
on a signal pin with any other missing figure: a cell pin without a kit
figure, an input with cells but no gate, an output without diffusion, a net
with cells but no wire, a pin with shapes on two layers, or an SRAM pin whose
gate area is given by layer.

No block pin reaches an SRAM pin directly in either revision. The SRAM's LEF
gives a gate area of 0.20085 on its inputs (Metal2, Metal3 for four address
pins), 0.3367 on ``A_DLY``, 1.43 on Metal2 and 27.17 on Metal3 for
``A_BIST_EN``, and a diffusion area of 0.988 on each ``A_DOUT`` bit. It also
gives its own partial metal areas, which the script would not add.

A copy of the script that dropped ``inj_phase[2]`` from its figures stopped
with ``signal pins without antenna figures: {inj_phase[2]}`` and left no
``clf.lef``, and a copy that named Metal9 as the layer of ``clk``'s gate area
stopped at the read-back on ``[WARNING ODB-0199] Invalid layer name Metal9 in
antenna info for term clk``.

What was not checked
--------------------

``make views`` was then run for each revision, with the sign-off folders of
the working build, and wrote the same abstract (2,093 antenna statements,
identical for the two revisions). The abstract was not used
in a chip-level antenna check, so how a chip tool combines these figures with
its own wires is untried. Only the four pins above were checked by hand.
Cut areas, side areas and the pins' maximum antenna ratios are not written.
