Standard-cell views of the platform and the kit
===============================================

The block is built with OpenROAD-flow-scripts and its IHP SG13G2 platform,
which carries its own copies of the standard-cell views. Since commit
``3fd6270`` the flow, the views and sign-off time the cells with the kit's
Liberty (revision 0.1.4). The technology LEF, the cell LEF and the cell GDS
still come from the platform, as the platform's ``config.mk`` sets them and
``flow/config.mk`` leaves them alone. Each of the platform's files was
compared with the kit's, and none of the differences in the files that stay
on the platform's copy changes this block. One of them restricts who can
read the block's DEF, as described below.

The earlier record (runs, Timing with the kit's Liberty) said that revisions
0.1.3 and 0.1.4 have the same delay and constraint tables. That is not so.
The tables of ten cells differ, by up to 4.2 ps of delay and 14.7 ps of
transition. The conclusion of that record still holds, because its worst
hold path had the same data path delay with both files to within 1 ps and
the difference came from the pin capacitance ranges.

Which copy is read
------------------

For LEF, GDS and cell netlists, sign-off takes the kit's files wherever no
``[platform]`` table replaces them, and the project's configuration has none.
Its layout checks open the routed database, however, and that holds the
technology and cells that the flow read into it. The database names the
platform's via rule ``viagen56``, which only the platform's technology LEF
defines. Sign-off's Liberty comes from the ``[[corner]]`` entries. Without
them, the scripts of the Release 1.0 sign-off run read the platform's copy.

.. list-table::
   :header-rows: 1

   * - view
     - flow
     - project scripts
     - sign-off
   * - Liberty, slow, typical and fast
     - kit (``SLOW_LIB_FILES``, ``FAST_LIB_FILES`` and ``TYP_LIB_FILES`` in
       ``flow/config.mk``)
     - kit in ``flow/views.tcl``, ``scripts/clock_insertion.tcl``,
       ``scripts/idle_power.tcl`` and ``.sh`` and ``scripts/scan_shift.sh``.
       Platform only in ``flow/liberty_cross_check.tcl``, which is meant to
       read the older copy
     - kit, through the ``[[corner]]`` entries of ``signoff/clf_common.toml``
   * - technology LEF
     - platform (``TECH_LEF``)
     - kit in ``flow/abstract_antenna.tcl`` (read-back of the abstract) and
       ``tests/cases/def_to_odb.tcl``
     - the routed database, so the platform's
   * - cell LEF
     - platform (``SC_LEF``)
     - kit in ``flow/abstract_antenna.tcl`` (antenna figures) and
       ``tests/cases/def_to_odb.tcl``
     - the routed database, so the platform's
   * - cell GDS
     - platform (``GDS_FILES``), merged into ``6_final.gds``
     - none
     - DRC and LVS read the flow's ``6_final.gds``
   * - CDL
     - platform (``CDL_FILE``), but no target writes a CDL or runs the flow's
       LVS, so the file is never opened
     - none
     - kit, for any cell whose layout is not the kit's
   * - Verilog models
     - none
     - kit's ``sg13g2_stdcell.v`` and ``sg13g2_udp.v`` in
       ``scripts/xcheck.sh``
     - none, the gate simulation takes the cells from Liberty

The extraction rules also exist twice. The flow and ``flow/views.tcl`` read
the platform's ``IHP_rcx_patterns.rules``, sign-off reads the kit's
``libs.tech/librelane/openrcx`` copy, and the two files are identical byte
for byte.

Liberty
-------

``scripts/liberty_compare.py`` parses both files of each corner and matches
cells, pins, timing arcs (by related pin, type, sense and ``when``), internal
power groups and leakage states. It then compares every table entry and
attribute. Both revisions have the same 84 cells, the same arcs and the same
table indices. Ten cells have new delay and transition tables at every
corner: ``sg13g2_a21oi_1``, ``a21oi_2``, ``a22oi_1``, ``nand4_1``,
``nor4_2``, ``o21ai_1``, ``dfrbpq_1``, ``dfrbpq_2``, ``sdfrbp_1`` and
``sdfrbp_2``. The Release 1.0 netlist holds 6,951 instances of the first
six among its 51,992 standard-cell instances, and none of the four flops.
Its scan flops ``sg13g2_sdfrbpq_1`` and ``_2`` did not change.

.. list-table:: Largest changes from 0.1.3 to 0.1.4, over all cells and tables
   :header-rows: 1

   * - corner
     - delay
     - delay, relative
     - transition
     - transition, relative
   * - slow
     - -4.22 ps, ``a21oi_2`` Y from B1, ``cell_rise`` at 0.3294 ns and
       0.36 pF (1.84804 to 1.84382 ns)
     - -0.228%, the same entry
     - +14.74 ps, ``a21oi_1`` Y from B1 when ``!A1 * A2``,
       ``rise_transition`` at 1.263 ns and 0.3 pF (3.7794 to 3.79414 ns)
     - +0.68%, ``dfrbpq_1`` Q from CLK, ``fall_transition`` at 0.0966 ns
       and 0.039 pF (0.206337 to 0.207741 ns)
   * - typical
     - -3.85 ps, ``nor4_2`` Y from A, ``cell_rise`` at 0.3294 ns and
       0.216 pF (1.47227 to 1.46842 ns)
     - -0.272%, ``nand4_1`` Y from B, ``cell_rise`` at 0.0186 ns and
       0.0648 pF (0.210129 to 0.209558 ns)
     - +3.06 ps, ``nor4_2`` Y from A, ``rise_transition`` at 0.174 ns and
       0.078 pF (0.695853 to 0.698913 ns)
     - +0.504%, ``nor4_2`` Y from C, ``rise_transition`` at 0.0186 ns and
       0.001 pF (0.0721236 to 0.0724872 ns)
   * - fast
     - -1.45 ps, ``nor4_2`` Y from A, ``cell_rise`` at 0.174 ns and 0.6 pF
       (2.33118 to 2.32973 ns)
     - -0.213%, ``sdfrbp_2`` Q_N from CLK, ``cell_fall`` at 0.6408 ns and
       0.001 pF (0.222603 to 0.222129 ns)
     - +6.61 ps, ``a21oi_1`` Y from B1 when ``!A1 * A2``,
       ``rise_transition`` at 0.3294 ns and 0.3 pF (1.55651 to 1.56312 ns)
     - +0.656%, ``a22oi_1`` Y from B1, ``rise_transition`` at 0.0966 ns and
       0.0648 pF (0.363311 to 0.365696 ns)

Each point is given as input transition and output load. Cell names drop
the ``sg13g2_`` prefix in the table.

.. list-table:: Tables and values that differ
   :header-rows: 1

   * - item
     - slow
     - typical
     - fast
   * - delay tables
     - 94 of 511
     - 94 of 511
     - 94 of 511
   * - transition tables
     - 94 of 511
     - 94 of 511
     - 94 of 511
   * - constraint tables (setup, hold, recovery, removal)
     - 13 of 177
     - 9 of 177
     - 4 of 177
   * - internal power tables
     - 199 of 998
     - 188 of 998
     - 173 of 998
   * - leakage values
     - 50 of 721
     - 91 of 721
     - 62 of 721
   * - pin capacitance values
     - 69 of 618
     - 58 of 618
     - 67 of 618
   * - ``max_capacitance`` and ``max_transition``
     - none
     - none
     - none

The largest constraint change is 2.7 ps at the slow corner (``dfrbpq_1``
hold), 3.0 ps at the typical corner and 2.8 ps at the fast corner. Leakage
moves by at most 0.025 pW. Internal power entries move by up to 29% where
the entry itself is small (``a21oi_1`` at the fast corner, 0.00229 to
0.00296). Pin capacitance moves by up to 5.7% on the ``RESET_B`` pins of
``sdfrbp_1`` and ``_2``, and by less than 0.1% elsewhere.

Revision 0.1.3 writes each of its 412 ``rise_capacitance_range`` and
``fall_capacitance_range`` attributes with both ends equal to the pin's single
figure. Revision 0.1.4 gives 394 of them a true range, and at each corner the
median low end lies 9 to 11% below that figure and the median high end 9 to
10% above it. The other 18 are unchanged. This is the difference behind the
hold figures of the earlier record.

The remaining changes are in syntax. The 18 ``sdf_cond`` strings use ``&&``
for ``&``, and 150 constraint arcs gain an ``sdf_edges`` attribute. Neither
is read unless an SDF file is written, and the project writes none. The
``clear``, ``preset``, ``next_state`` and ``enable`` functions of the flops,
latches and test cells write negation as ``!X`` instead of ``X'``, and the
script finds every one of them equal after that rewrite.

The footprints of 48 cells are renamed (``AO21`` to ``a21o`` and so on). The
names do not matter, but two classes changed. ``sg13g2_nand2b_1`` and
``_2`` now share one footprint, and so do the three ``sg13g2_einvn`` sizes.
The flow repairs timing and design with ``-match_cell_footprint``, so its
resizer can now swap between the two ``nand2b`` sizes (1,558 and 48
instances in the Release 1.0 netlist), which it could not do with 0.1.3.
The next build may therefore size these cells differently. Synthesis keeps
``einvn`` out of the design.

The script's own lines for the slow corner, and the lines of the other
two corners that the tables above quote::

    slow_1p08V_125C: platform revision 0.1.3, kit revision 0.1.4
      cells: 84 and 84, unmatched groups: 0, table index changes: 0
      footprint class only in the kit's file: sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
      footprint class only in the kit's file: sg13g2_nand2b_1 sg13g2_nand2b_2
      changed cell.cell_footprint: 48
      changed pin.fall_capacitance_range: 199
      changed pin.rise_capacitance_range: 195
      changed timing.sdf_cond: 18, 18 in syntax only
      changed timing.sdf_edges: 150
      delay tables: 94 of 511 differ
      transition tables: 94 of 511 differ
      constraint tables: 13 of 177 differ
      power tables: 199 of 998 differ
      kit ranges against the single 0.1.3 figure: low end median -9.3% (lowest -80.8%), high end median +8.9% (highest +64.6%)
      largest delay change: -0.00422 (sg13g2_a21oi_2 Y from B1 combinational cell_rise at (0.3294, 0.36): 1.84804 to 1.84382)
      largest delay change, relative: -0.228% (sg13g2_a21oi_2 Y from B1 combinational cell_rise at (0.3294, 0.36): 1.84804 to 1.84382)
      largest transition change: +0.01474 (sg13g2_a21oi_1 Y from B1 combinational when (!A1 * A2) rise_transition at (1.263, 0.3): 3.7794 to 3.79414)
      largest transition change, relative: +0.68% (sg13g2_dfrbpq_1 Q from CLK rising_edge fall_transition at (0.0966, 0.039): 0.206337 to 0.207741)
      largest constraint change: -0.002699 (sg13g2_dfrbpq_1 D from CLK hold_rising fall_constraint at (0.0186, 2.5074): 0.314881 to 0.312182)
    typ_1p20V_25C: platform revision 0.1.3, kit revision 0.1.4
      largest delay change: -0.00385 (sg13g2_nor4_2 Y from A combinational cell_rise at (0.3294, 0.216): 1.47227 to 1.46842)
      largest delay change, relative: -0.272% (sg13g2_nand4_1 Y from B combinational cell_rise at (0.0186, 0.0648): 0.210129 to 0.209558)
      largest transition change: +0.00306 (sg13g2_nor4_2 Y from A combinational rise_transition at (0.174, 0.078): 0.695853 to 0.698913)
      largest transition change, relative: +0.504% (sg13g2_nor4_2 Y from C combinational rise_transition at (0.0186, 0.001): 0.0721236 to 0.0724872)
    fast_1p32V_m40C: platform revision 0.1.3, kit revision 0.1.4
      largest delay change: -0.00145 (sg13g2_nor4_2 Y from A combinational cell_rise at (0.174, 0.6): 2.33118 to 2.32973)
      largest delay change, relative: -0.213% (sg13g2_sdfrbp_2 Q_N from CLK rising_edge cell_fall at (0.6408, 0.001): 0.222603 to 0.222129)
      largest transition change: +0.00661 (sg13g2_a21oi_1 Y from B1 combinational when (!A1 * A2) rise_transition at (0.3294, 0.3): 1.55651 to 1.56312)
      largest transition change, relative: +0.656% (sg13g2_a22oi_1 Y from B1 combinational rise_transition at (0.0966, 0.0648): 0.363311 to 0.365696)

Technology LEF
--------------

.. list-table::
   :header-rows: 1

   * - item
     - platform
     - kit
   * - ``TopMetal1`` pitch
     - 2.28 um
     - 3.28 um
   * - ``TopMetal2`` spacing
     - 2.0 um
     - 2.0 um, and 5.0 um where a line is 5 um or wider and runs beside
       another for 50 um or more
   * - TopVia1 array rule
     - ``viagen56``, Metal5 enclosure 0, TopMetal1 enclosure 0.61 um
     - ``viaTop1Array``, Metal5 enclosure 0.10 um, TopMetal1 enclosure
       0.42 um
   * - TopVia2 array rule
     - ``viagen67``, TopMetal2 enclosure 0.55 um
     - ``viaTop2Array``, TopMetal2 enclosure 0.50 um
   * - ``Metal2`` ``WIREEXTENSION``
     - 0.10 um
     - not given
   * - comments above the Via1 to Via4 definitions
     - "duoble cut"
     - "double cut"

Widths, spacings, antenna rules, resistances and capacitances are the same in
both files.

The block's grid has TopVia1 arrays in two places, where the Metal1 rails
stack up to the TopMetal1 straps and where the SRAM grid's Metal5 straps
cross them. The Release 1.0 DEF defines them as::

    - via5_6_3000_440_1_3_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 450 420  + ROWCOL 1 3  ;
    - via5_6_3000_2000_1_3_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 790 450 420  + ROWCOL 1 3  ;

and places them 6,542 and 595 times. pdngen did not apply the platform rule's
enclosures as written. The vias have the TopVia1 layer's own enclosures
(0.10 um of Metal5 and 0.42 um of TopMetal1), which are the kit rule's and
the minimums of the kit deck's TV1.c and TV1.d. The kit's DRC deck
found no marker on that GDS in the Release 1.0 sign-off. To check that the
rule cannot change the grid, pdngen was run twice on a 240 um square test
design with the block's strap widths, pitches and connections, once with
each technology LEF. The two DEFs are identical except for the rule name.
Both write the two vias above, with the same enclosures and cut arrays.

The TopMetal1 pitch sets no strap. pdngen places the straps by the
``SUPPLY_STRAP_*`` figures of ``flow/layout.mk`` (3.0 um wide, pairs every
75.6 um), and the test above placed them identically with both files.
``flow/tracks.tcl`` writes TopMetal1 tracks at the platform's 2.28 um, which
is less than the kit's minimum width plus spacing (1.64 um each). No signal
is routed above Metal5, so no wire uses them. The abstract covers TopMetal1
with one obstruction over the whole block and gives only the supply straps
as pins, so it carries no pitch at all. If a signal were ever routed on
TopMetal1, the tracks would have to move to 3.28 um with a 1.64 um offset.

The TopMetal2 spacing table and the TopVia2 rule belong to the chip. The
Release 1.0 GDS has no shape on TopMetal2 (134/0) or TopVia2 (133/0), and
the DEF names TopMetal2 only in the clock tree's non-default rules. The
block's own TM2.bR check (``scripts/tm2_spacing.py``) and the kit's DRC deck
both work on the GDS, so neither depends on the LEF. ``WIREEXTENSION`` 0.10 um
on Metal2 equals half of its 0.20 um width, which is the value that LEF
assumes when none is given.

What the rule names do change is who can read the block's DEF. OpenROAD,
reading the test design's DEF with the kit's technology LEF, stops with::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viagen56).
    [ERROR ODB-0421] DEF parser returns an error!

The block's ``6_final.def`` has the same ``VIARULE viagen56`` lines, so it
can be read only with the platform's technology LEF. The hand-off views are
GDS, abstract LEF, Liberty, netlist, SPEF and SDC, with no DEF, and no step
of the project reads the block's DEF with the kit's technology LEF. Nothing
in this block's flow is affected. A DEF handed to the chip would need the
platform's technology LEF, or the flow's ``TECH_LEF`` switched to the kit's
copy and a rebuild.

Cell LEF
--------

The two files differ in one line. The platform's copy declares
``BUSBITCHARS "<>"`` and the kit's ``"[]"``. No pin name of the 84 cells
contains either pair, and the abstract is written by OpenROAD with
``"[]"``, so the difference reaches no file that the block writes.

GDS
---

The two ``sg13g2_stdcell.gds`` files are identical byte for byte (MD5
``1d6a521c9fcb95c1142913b25d9af93a``). A one-off comparison with the klayout
module of ``$PYTHON_EXE`` also confirmed it cell by cell. It ran
``LayoutDiff`` over both libraries (cell names, instances, shapes, texts and
properties) and an XOR of every cell on every layer::

    dbu 0.001 0.001 cells 84 84 layers 15 15
    cell names equal: True
    LayoutDiff identical (shapes, texts, instances, properties): True
    cells 84, layer pairs 15, cell-layer pairs 1260, shapes 7837, texts 455 and 455, xor area 0 dbu2

Sign-off's LVS takes a cell whose layout is the kit's as right, and every
standard cell in the flow's GDS is.

CDL
---

The kit's CDL renames the devices of 74 cells (``MMNA0`` to ``MN1`` in
``sg13g2_a21oi_1``) and the internal nets of five (``sndA1`` to ``net1``).
The transistors keep their order within each subcircuit, but their numbers
were assigned afresh, so that in 36 cells a device name now belongs to
another transistor. ``MP0`` of ``sg13g2_a21o_1`` is the B1 device in the
platform's file and an A1 device in the kit's. The kit's file also lists
``sg13g2_sdfrbpq_1`` before ``_2``. Each subcircuit keeps its pin order.
A one-off klayout ``NetlistComparer`` run on the two files found all 84
subcircuits equivalent, with 926 devices on each side and the same four
device models. A count of each cell's devices by model and
size gave the same figures except in the notation of two widths
(``w=1.12e-06`` against ``w=1.12u`` in ``sg13g2_nor2b_1`` and
``sg13g2_or3_1``). The flow never opens its copy, and sign-off reads the
kit's.

Verilog models
--------------

Both files model the same 84 cells. The kit keeps its 17 primitives in
``sg13g2_udp.v``, and their tables equal the platform's inline copies. The
combinational functions are the same. The differences are these:

- 15 sequential cells and clock gates list their ports in another order
  (``CLK, D, RESET_B`` in place of ``D, RESET_B, CLK``). The flow's
  netlists connect by name, so none of them changes.
- 9 flops tie the last input of their flop primitive low. The platform's
  copy drives it from an ``_err`` primitive that flags a clock edge through
  X.
- 74 specify blocks give separate rising and falling paths. Every path in
  both files has zero delay.
- ``sg13g2_sighold``, which the platform keeps out of use, has a full model
  in the kit.

The project's four-state simulation reads the kit's models, and nothing
reads the platform's.

Runs
----

All runs used the working tree of commit ``3fd6270`` and one core. Each took
seconds.

- ``python3 scripts/liberty_compare.py`` on the three corners, with the
  output above.
- ``diff`` of the two technology LEFs, cell LEFs and CDL files, ``cmp`` and
  ``md5sum`` of the GDS and of the extraction rules.
- One-off klayout scripts under ``$PYTHON_EXE`` for the GDS and CDL, and a
  Python text comparison of the Verilog models and primitives.
- pdngen in OpenROAD 26Q2 on the 240 um test design, once with each
  technology LEF, then ``read_def`` of the platform run's DEF against the
  kit's technology LEF.
- Via definitions, via counts and cell counts read from the DEF, GDS and
  netlist of the Release 1.0 run's revision A.

No flow stage, sign-off run or timing session was run for this record, and
the layout was not rebuilt with the kit's technology LEF. The SRAM views were
not compared, because the project reads only the kit's copies and the
platform has no 256x32 macro.
