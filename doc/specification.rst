Cluster classifier specification
================================

The block ``clf`` is the logic of the endcap calorimeter trigger ASIC that
marks injection background. It receives the 16 x 16 crystal map of one endcap
sector from the deserializers, calibrates each crystal for the current
injection phase, finds local-maximum clusters, marks the clusters that match
the expected background response and sends cluster records and the frame's
clean energy sum to the global-trigger link. Calibration and background tables
and thresholds are loaded over AXI4-Lite.

The block is implemented flat in IHP SG13G2 with nine
``RM_IHPSG13_1P_256x32_c2_bm_bist`` single-port SRAM macros. The core clock
``clk`` runs at 140 MHz (7.142 ns). The AXI clock ``aclk`` runs at 70 MHz and
is divided from ``clk`` at the chip top. Ports and registers are described in
the Interface document, which together with this one is the reference for
verification.

Frames
------

A frame is the sector's crystal map, streamed in raster order at eight
crystals a cycle. It takes 32 valid cycles, numbered k = 0 to 31. Cycle k
carries row ``k/2`` (rounded down) and the half row ``k%2``. Lane L (0 to 7)
carries column ``8*(k%2) + L``. Each crystal is 24 bits on ``xtal_data``,
lane L at bits ``24L+23`` to ``24L``.

.. list-table:: Crystal word
   :header-rows: 1

   * - bits
     - field
   * - 23:14
     - time, unsigned TDC count
   * - 13:0
     - energy, unsigned ADC count

A cycle is valid when ``xtal_valid`` is high. A frame starts in a valid cycle
with ``xtal_frame_start`` high. ``xtal_frame_start`` without ``xtal_valid`` is
ignored. Valid cycles need not be consecutive. ``inj_phase`` (injection-phase
bin) and ``inj_turn`` (turns since injection, binned) are sampled in the cycle
of the frame start and belong to that frame.

Every accepted frame gets an 8-bit frame number. The first frame after a core
reset is number 0, and the number wraps from 255 to 0.

Frame control
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - frame start while ``CTRL.RUN`` is 1
     - a frame that has had fewer than 32 valid cycles is aborted first,
       then the new frame is accepted
   * - frame start while ``CTRL.RUN`` is 0
     - not a start, and with a frame in progress the cycle is an ordinary
       valid cycle of that frame
   * - valid cycle after the 32nd of a frame, or with no frame in progress
     - ignored
   * - ``CTRL.RUN`` is 0 and the frame in progress has had no valid cycle for
       64 consecutive ``clk`` cycles (counted whatever ``CTRL.RUN`` was)
     - the frame is aborted
   * - core reset
     - every frame in progress or in flight is lost, with no sum

An aborted frame that had v valid cycles has ``v/2`` complete rows (rounded
down). It is processed as a map whose later rows, including a half-received
row, are zero. Clusters whose seeds lie in its complete rows are classified
and sent as usual. Its sum is sent with the abort flag, and ``ABORT_COUNT``
counts it. At N = 4 with no seeds queued, the sum is on the link pins at most
13 cycles after the cycle that aborts the frame (the next frame's start or
the last of the 64 idle cycles), counted as the latency is (Pipeline and
latency). Its rows are never neighbours of the next frame's rows.

``CTRL.RUN`` is sampled by the frame start. A frame in flight when
``CTRL.RUN`` is cleared completes normally. ``STATUS.IDLE`` is 1 when
``CTRL.RUN`` is 0, no frame is in progress at the input and every accepted
frame has sent its sum. It then stays 1 until ``CTRL.RUN`` is set. The abort
after 64 idle cycles exists so that clearing ``CTRL.RUN`` reaches
``STATUS.IDLE`` even when the deserializers stop in mid-frame.

Calibration
-----------

Banks 0 to 7 hold the calibration of lanes 0 to 7. The crystal in cycle k of a
frame with phase bin p is calibrated by word ``{p, k}`` (address ``32*p + k``)
of its lane's bank, so each crystal has its own word for each of the eight
phase bins.

.. list-table:: Calibration word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 11:0
     - gain
     - unsigned, 1.0 is 0x400
   * - 21:12
     - offset
     - unsigned time offset
   * - 30:22
     - window
     - unsigned half width of the time window
   * - 31
     - spare
     - dead-crystal mask in revision B, with no function in revision A

For a crystal with energy E and time T, the corrected time is the signed
difference ``t = T - offset`` (range -1023 to 1023). The calibrated energy is
``e = (E * gain) >> 10`` (bits 25:10 of the product, 16 bits, which cannot
overflow) when ``|t| <= window``, and 0 otherwise. It is then set to 0 when
``e < CRYSTAL_THR``.

In revision B a set spare bit forces ``e`` to 0 ahead of the threshold (the
dead-crystal mask).

A crystal with ``e > 0`` always has ``|t| <= 511``, so its corrected time fits
in 10 bits, two's complement.

Clustering
----------

Clustering works on the map of calibrated energies e(r, c), r and c from 0 to
15. Positions outside the map read as 0. There is no wrap between column 15
and column 0, nor between frames.

A crystal is a seed when all of the following hold:

* ``e(r, c) > 0`` and ``e(r, c) >= SEED_THR``
* it is strictly greater than each earlier neighbour in raster order
  (r-1, c-1), (r-1, c), (r-1, c+1) and (r, c-1)
* it is greater than or equal to each later neighbour (r, c+1), (r+1, c-1),
  (r+1, c) and (r+1, c+1)

With this tie-break two adjacent crystals (diagonals included) are never both
seeds. A row therefore holds at most 8 seeds, two adjacent rows at most 8 and
a frame at most 64. The cluster sum is the sum of the nine energies of the
3 x 3 window centred on the seed (20 bits, at most 589,644).

Classification
--------------

Bank 8 holds the background response. The word for a cluster is at address
``16*turn + r``, with the frame's turn bin and the seed's row.

.. list-table:: Background word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 12:0
     - energy_limit
     - unsigned, compared with the record energy
   * - 20:13
     - ratio_min
     - unsigned, seed fraction in units of 1/256
   * - 30:21
     - time_min
     - two's complement, compared with the seed time
   * - 31
     - enable
     - 0 marks no cluster of this row and turn bin

The record energy is ``R = min(S >> 6, 8191)`` for the cluster sum S. A
cluster is background when ``enable`` is 1 and all three hold:

* ``R < energy_limit``
* ``256 * e_seed >= ratio_min * S``
* ``t_seed >= time_min`` (signed)

Records and sums
----------------

Each cluster gives one 32-bit record.

.. list-table:: Cluster record
   :header-rows: 1

   * - bits
     - field
   * - 31
     - background flag
   * - 30:27
     - seed row r
   * - 26:23
     - seed column c
   * - 22:13
     - seed time t, two's complement
   * - 12:0
     - record energy R

Records of a frame leave in raster order of their seeds, and frames leave in
order. Up to two records leave a cycle, the earlier one in slot 0. Each record
carries its frame number beside it on the link.

A frame's sum is the 26-bit sum of S over its clusters that are not marked as
background and not dropped. It leaves once all of its clusters have been
classified, together with its frame number and two flags.

.. list-table:: Sum flags
   :header-rows: 1

   * - bit
     - flag
   * - 0
     - the frame was aborted
   * - 1
     - at least one cluster of the frame was dropped

Records of a frame can still leave after its sum, because the record FIFO
drains two a cycle.

Queues and drops
~~~~~~~~~~~~~~~~

Seeds wait in a seed queue ahead of the classifiers, and records in a 16-entry
record FIFO ahead of the link. Both hold the whole backlog of every legal
stream of complete frames that starts with both empty, so no cluster of such
a stream is ever dropped. A stream of short (aborted) frames can fill either
one. The link drains two records a cycle, which equals the largest cluster
rate, so a backlog left by short frames lasts while dense complete frames
follow, and clusters of those complete frames can be dropped until it has
drained. A cluster that finds the
seed queue or the record FIFO full is dropped. Its record is not sent, its
cluster sum is not added to the frame sum, ``DROP_COUNT`` counts it and its
frame's sum carries the drop flag. A drop never disturbs records already
queued.

The seed queue holds whole rows, two for N below 4 and one for N = 4 to 6,
whatever their seed counts. A row that cannot go straight to the classifiers
joins the queue only while an entry is free and no earlier frame's end is
still waiting there. Otherwise the row is dropped with all of its seeds. The
rest of a row that starts in the classifiers always fits.
The record FIFO counts its free entries at the start of a cycle, so reads in
that cycle make no room, and the records beyond the free entries (the newest)
are dropped. At most one sum leaves a cycle, and a frame's sum can leave in
the same cycle as the next frame's first records.

At N = 4 the seed queue holds at most four seeds, and a row never arrives
while an earlier frame's end waits. A proof on the RTL covers every input
stream (runs, Seed queue proof). Every drop then comes from the record FIFO,
and the seed queue's drop rules above, which serve smaller N (Classification
capacity), are never used at N = 4.

Frame context and settings
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stage after the input register carries the frame context with its data:
the frame number, the turn bin, the aborted and dropped flags and the settings
copy. A frame therefore uses its own turn bin, number and settings in every
stage, even while the next frame is already entering the block.

The settings ``CRYSTAL_THR`` and ``SEED_THR`` have a staging copy, written over
AXI and read back, and two working copies. Each frame uses one working copy,
chosen at its start. A write to a setting marks an update pending
(``STATUS.PENDING``). The staging copy is loaded into the working copy that
is not in use as soon as no frame in flight uses that copy, and every frame
that starts after the load uses it. Until then new frames keep the current
copy. A frame is in flight from its start until its sum has left. The copies
are therefore never changed for a frame that uses them, and every frame is
judged with exactly one set of settings. With complete frames back to back, a
write whose response arrives before a frame start takes effect at that frame
start or at the next one.

Classification capacity
-----------------------

The classifiers share one background word a cycle, so they take the seeds of
one row together. Each cycle they take the next N seeds of the row in column
order. With N units a row of a seeds takes ``ceil(a/N)`` cycles.
The worst legal frame takes the cycles below, found by an exhaustive search
over every legal seed pattern of 16 rows (``model/seed_bound.py``).

.. list-table::
   :header-rows: 1

   * - N
     - worst cycles a frame
     - worst pattern
   * - 2
     - 40
     - rows of 5 and 3 seeds alternating
   * - 3
     - 32
     - rows of 4 seeds
   * - 4
     - 24
     - rows of 5 and 3 seeds alternating

A frame arrives every 32 cycles, so N = 2 cannot keep up, and N = 3 keeps up
with no margin. The trial synthesis of the whole design (``make cell-counts``,
Yosys and ABC, before scan insertion, buffers and tie cells left out) gave the
counts below.

.. list-table::
   :header-rows: 1

   * - N
     - cells
     - cell area (um2)
     - flops
   * - 3
     - 37,504
     - 607,149
     - 6,626
   * - 4
     - 37,679
     - 604,484
     - 6,432
   * - 5
     - 40,198
     - 636,269
     - 6,678
   * - 6
     - 42,008
     - 663,579
     - 6,924

N = 3 needs a seed queue of two rows, which costs about what its missing
classifier saves, so N = 3 and N = 4 are within 0.5% of each other in cells
and N = 4 is smaller in area. The block is built with N = 4 (parameter
``N_CLASSIFIERS``), which leaves 8 of 32 cycles of margin on the worst legal
frame. Every count is about 17% over the requirements' estimate of 32,000
cells, and the logic is neither padded nor cut to meet the estimate. The
planned size of 64,000 cells in the sign-off configuration is a ceiling, not
the estimate. The size check allows 1.5 times the planned size, and the
setting is twice the estimate because synthesis settings alone move the count
by about half. The size check of the Release 1.1 run counted 37,107 cells of
revision A, buffers and ties aside (runs, Release 1.1).

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - unit
     - work on the last crystal of a frame
   * - 1
     - S1
     - ``clf_input``
     - input register at the west edge
   * - 2
     - S2
     - ``clf_lane``
     - bank address ``{phase, k}`` sampled by the SRAM
   * - 3
     - S3
     - ``clf_lane``
     - read word registered at the bank's pins
   * - 4, 5
     - S4, S5
     - ``clf_lane``
     - time correction and window, gain multiply in two stages, threshold
   * - 6
     - S6
     - ``clf_cluster``
     - row 15 complete in the row register
   * - 7, 8
     - S7, S8
     - ``clf_cluster``
     - window for row 14 (sixteen window units, a whole row at once)
   * - 8, 9
     - S7, S8
     - ``clf_cluster``
     - window for row 15, against a zero row below
   * - 10
     - S9
     - ``clf_compact``
     - compaction of row 15
   * - 11, 12
     - S10, S11
     - ``clf_classify``
     - classification
   * - 13
     - S12
     - ``clf_output``
     - frame sum added into the output register

The sum is on the output pins 13 cycles after the last crystal is on the input
pins, with no seeds queued. The limit is 15. The calibration-to-seed path takes
no further stage. Latency is measured by the testbench's workload run.

Memories
--------

All nine banks are ``RM_IHPSG13_1P_256x32_c2_bm_bist`` behind the wrapper
``clf_sram_256x32``. ``A_DLY`` is tied high and the BIST inputs low. The read
word is registered at the bank's pins with no logic in between, because the
slow-corner clock-to-output is 5.1 to 5.4 ns. Address, write data and mask come
from one register set in ``clf_memctl``, ahead of the per-bank address
multiplexers, so that the slow-corner input hold of the banks (0.85 ns on the
address, up to 1.0 ns on data and mask) is padded once, ahead of the fan-out.
The data path's lane address comes from the crystal index and phase registers
of the input stage, which need the same padding ahead of their fan-out to the
eight banks, as do the lane bank enables.

A bank is enabled at a ``clk`` edge when its ``A_MEN`` is high. An enabled
edge is a read, with ``A_REN`` high and ``A_WEN`` low, or a write, with
``A_WEN`` high and ``A_REN`` low. While ``A_MEN`` is low, ``A_REN`` and
``A_WEN`` are free. The banks are enabled only in the following cases, so
with null frames no bank is enabled.

* A crystal of an accepted frame whose energy field is non-zero enables its
  lane bank for a read of word ``32*p + k`` at its S2 edge (Pipeline and
  latency), the edge after the input register takes it. No other crystal
  enables a lane bank, including those of the valid cycles that frame control
  ignores.
* Bank 8 is read once for each row of a frame that holds a seed candidate (a
  calibrated energy of at least ``SEED_THR`` and above 0, with the working
  copy of the settings that the frame uses), at word ``16*turn + r``, and for
  no other row. The reads of a frame come in row order and before its sum
  leaves, and those of one frame come before those of the next.
* A served AXI bank access enables only its own bank, at its word, in exactly
  one ``clk`` cycle between the handshake of its last channel and the rise of
  its response valid. A bank write enables it for a write and a bank read for
  a read.

AXI access to a bank is served only while ``STATUS.IDLE`` is 1. Otherwise it
ends with SLVERR, changes nothing and enables no bank. A reset during the
access is the one exception. A bank write that a core reset answers with
SLVERR may or may not have been done, and a request that the core took before
an AXI reset completes without a response (Interface document, Resets), so
each of them enables its bank in at most one cycle.

Clocks and resets
-----------------

``clk`` and ``aclk`` are synchronous. Their rising edges coincide at every
other rising edge of ``clk`` at the block boundary, and the design works
whichever ``clk`` edge that is. The AXI slave ``clf_axi`` holds only protocol
state on ``aclk``. Registers and memories are on ``clk``. Requests and
acknowledges cross by toggle handshakes, timed as synchronous paths.

``rst_n`` resets the core and ``aresetn`` the AXI slave. Each reset pin feeds
a two-flop synchronizer in its own clock domain, and every internal reset is
asserted and released by clocked flops. The other domain learns of the reset
through the link reset that the two ends of the handshake exchange. Before
either end of a handshake is cleared, the receiving end is blocked, so a reset
of one domain alone never makes a stray or phantom transfer in the other.

Two rules of the AXI port shape this. AXI requires BVALID and RVALID low
during reset, so ``aresetn`` also clears the response outputs of ``clf_axi``
directly. Their next value stays 0 until the synchronized reset releases, so
their release needs no synchronizer. Whether a complete request has been
answered is kept in flags of its own on the synchronized reset, because a
write whose response the pin has cleared would otherwise be issued to the
core a second time. The port must also be closed before the core is reset.
A core reset first raises the core's link reset. The AXI side answers at
its next ``aclk`` edge by raising its own and dropping its readies (in an
AXI reset both are so already), and only at the next ``clk`` edge does
``clf_regs`` reset the rest of the core. An AXI reset alone
leaves the core running. ``test_mode`` bypasses the reset synchronizers and
this exchange. The effect of each reset alone, the edge at which the core
reset acts and the minimum lengths are given in the Interface document
(Resets).

Clock gating and power
----------------------

Clock gating has two levels. A coarse gate for each region (each lane, the
clustering core, the classifiers, the output, the AXI side) is enabled by that
region's activity. Fine gates from synthesis sit on register enables. All are
``sg13g2_slgcp_1``, with the test enable on ``scan_en``. Each lane's input
register loads only a crystal with non-zero energy, so with null frames only
the input control registers, the frame counters and the clock trunk toggle.
Idle power
(null frames, standard cells and macros) must stay at or below 15% of
full-load standard-cell power.

Test
----

The block has full scan in 8 chains of about equal length, stitched by
placement, with scan flops ``sg13g2_sdfrbpq_1`` and a lockup latch where a
chain changes between the ``clk`` and ``aclk`` trees. No chain ends on the
first stage of a synchronizer. ``scan_en`` selects shift and opens every
clock gate. ``test_mode`` bypasses the reset synchronizers. Shift and
capture run at 25 MHz on both clocks, in phase, and sign-off times them
together in the mode ``shift``, where ``scan_en`` is free.

Floorplan
---------

The die is 1886.88 x 1247.40 um. The core runs from (4.80, 7.56) to
(1882.08, 1239.84) um, so it is 1877.28 um wide and 1232.28 um high, an
aspect ratio of 1.52. Its corner lies on the cell grid (sites of 0.48 x
3.78 um), and the margins hold the pins on the die edge.

The width comes from the macro rows. The north and south core edges each
carry four strips of 416.64 um, in two pairs.

.. list-table:: Core width
   :header-rows: 1

   * - part
     - width (um)
   * - four strips
     - 1666.56
   * - two gaps inside a pair, 5.28 um each
     - 10.56
   * - centre gap between the pairs
     - 200.16
   * - core
     - 1877.28

The gap inside a pair is the flow's 5.0 um rounded up to the site grid. The
centre gap must be at least 200 um, because it holds the 121 north pins, the
clock trunks and the AXI logic.

The height comes from 50% utilization, which counts the standard cells after
scan insertion and the macros over the core. The outline was first set with
716,200 um2 of cells and 445,400 um2 of macros (nine of 416.64 x 118.78 um).
At 50% these need 2.32 mm2, which is 1237.5 um at this width, and the core is
rounded down to 326 rows (1232.28 um).

The outline was confirmed at RTL freeze from the frozen netlist (the RTL of
commit 0df7287). After scan insertion its standard cells take 704,690 um2,
which with the macros gives 1,150,086 um2, or 49.7% of the 2,313,335 um2 core,
as ``report_design_area`` gives it on the floorplan database. The outline
therefore stays as it was. The Release 1.0 run gives the same figures.

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - figure
     - core
     - die
   * - width (um)
     - 1877.28
     - 1886.88
   * - height (um)
     - 1232.28
     - 1247.40
   * - area (um2)
     - 2,313,335
     - 2,353,694
   * - width over height
     - 1.52
     - 1.51

Macros
~~~~~~

.. list-table:: Bank placement
   :header-rows: 1

   * - bank
     - contents
     - lower-left corner (um)
     - orientation
     - pins face
   * - 0
     - lane 0
     - (4.80, 1120.98)
     - R0
     - south
   * - 1
     - lane 1
     - (426.72, 1120.98)
     - R0
     - south
   * - 2
     - lane 2
     - (1043.52, 1120.98)
     - R0
     - south
   * - 3
     - lane 3
     - (1465.44, 1120.98)
     - R0
     - south
   * - 4
     - lane 4
     - (1465.44, 7.56)
     - MX
     - north
   * - 5
     - lane 5
     - (1043.52, 7.56)
     - MX
     - north
   * - 6
     - lane 6
     - (426.72, 7.56)
     - MX
     - north
   * - 7
     - lane 7
     - (4.80, 7.56)
     - MX
     - north
   * - 8
     - background table
     - (1465.44, 564.06)
     - MX
     - north

Banks 0 to 3 run west to east along the north core edge and banks 7 to 4
along the south edge. Each is flush with its edge and has its pin edge facing
the core, so no channel lies between a strip and the core edge and every pin
edge opens onto a lane band. The order round the ring follows the window's
neighbours. Lane 7 sits next to lane 0 on the west side, because column 7 and
column 8 are neighbours across the half-row. Bank 8 is flush with the east
core edge at mid-height and mirrored so that its pins face north. The macros
take R0 or MX only, because their pins are on Metal2 along one long edge. The
flow finds each bank by the lane index in its instance path
(``flow/macros.tcl``).

Every macro has a halo of 3.0 um at its ends and 3.78 um (one row) along its
long edges, where the rows are cut. Soft placement blockages fill the 5.28 um
gaps inside each pair, because a cell there could reach neither neighbour's
pins.

A gate counts a driver's or a diode's diffusion only from the metal layer
that joins it. The macros' input gates lie inside the macros, whose LEF
gives their own metal on an address pin as up to 72 times the pin's gate
area, over a third of the kit's antenna ratio of 200, before the route adds
any, and OpenROAD's antenna check does not see that metal. A gate on a net driven
by a macro output or by an input port meets its driver only through the
macro's metal or the chip's. So each macro input has an
``sg13g2_antennanp`` diode beside its pin, one row out from the halo, and
each gate input on a net that a macro output or an input port drives has a
diode beside its cell (``flow/antenna_diodes.tcl``). That is 1,386 diodes at
the macro pins, 288 on the loads of the macros' outputs and 280 on the loads
of the input ports. They are placed before global routing with every other
cell locked, and the rule is applied again after the hold repair and in the
revision B ECO, so that a net which a repair or the ECO makes gets its diodes
too. A stage fails when a pin has no diode on its net within 40 um. The
router's own antenna repair still runs after detailed routing for the nets
whose drivers and gates both lie in the block. The final GDS is checked with
the kit's antenna rules, a diode counted only from the metal that joins it
(``make check-antenna``).

Regions
~~~~~~~

::

                north: 121 pins on Metal2 in the centre gap
   +------------+------------+----------+------------+------------+
   | bank 0  R0 | bank 1  R0 |          | bank 2  R0 | bank 3  R0 |
   +----pins----+----pins----+          +----pins----+----pins----+
   | lane 0     | lane 1     |  clock   | lane 2     | lane 3     |
 w |                            trunks,                classifiers |  e
 e |  input     clustering      AXI     +----------pins-----------+  a
 s |  registers core and                | bank 8  MX              |  s
 t |            compaction              +-------------------------+  t
   |                                        output FIFO, link regs |
   | lane 7     | lane 6     |          | lane 5     | lane 4     |
   +----pins----+----pins----+          +----pins----+----pins----+
   | bank 7  MX | bank 6  MX |          | bank 5  MX | bank 4  MX |
   +------------+------------+----------+------------+------------+
                south: 18 scan pins on Metal2 in the centre gap

Each strip's pin edge opens onto a lane band of about 100 um that holds the
lane's calibration logic. During global placement the flops that capture a
bank's ``A_DOUT`` are held in two rows in front of its pins
(``flow/read_registers.tcl``), and the lane logic is placed around them. The
lane bands keep about 15% free area beside the read registers for the cells
of revision B. The input registers sit at the west edge beside the crystal
pins, the clustering core and compaction in the middle, the classifiers on
bank 8's pin edge, and the output FIFO and link registers below bank 8 beside
the link pins. The macro-free centre column between the pairs (x 843.36 to
1043.52 um) carries the clock trunks and the AXI slave, registers and memory
engine.

Pins
~~~~

Each side's pins are spread evenly over one span, in the order given below
(``flow/pins.tcl``). The north and south spans lie in the centre gap, 10 um in
from the strips, and the west and east spans lie between the strips. Signal
pins are on Metal2 and Metal3 only.

.. list-table:: Pins by side
   :header-rows: 1

   * - side
     - layer
     - ports, in order
     - pins
     - pin centres (um)
     - pitch (um)
   * - north
     - Metal2
     - ``inj_*``, AXI write channels, ``clk``, ``aclk``, ``rst_n``,
       ``aresetn``, AXI read channels, from west to east
     - 121
     - x 853.92 to 1032.96
     - 1.49
   * - south
     - Metal2
     - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``, from west to
       east
     - 18
     - x 858.24 to 1028.64
     - 10.02
   * - west
     - Metal3
     - ``xtal_data`` lanes 0 to 3 from the top, ``xtal_frame_start``,
       ``xtal_valid``, lanes 4 to 7
     - 194
     - y 139.02 to 1108.38
     - 5.02
   * - east
     - Metal3
     - ``link_rec_valid``, ``link_rec0``, ``link_rec_frame0``, ``link_rec1``,
       ``link_rec_frame1``, ``link_esum_valid``, ``link_esum``,
       ``link_esum_flags``, ``link_frame``, from the bottom up
     - 119
     - y 138.18 to 552.72
     - 3.51

The pin centres are those of the final layout of the Release 1.0 run. The east
pins lie below bank 8, next to the output logic. The north pins are counted
from the port list as follows.

.. list-table:: North pins
   :header-rows: 1

   * - group
     - ports
     - pins
   * - injection timing
     - ``inj_phase[2:0]``, ``inj_turn[3:0]``
     - 7
   * - AXI write address
     - ``s_axi_awaddr[13:0]``, ``s_axi_awvalid``, ``s_axi_awready``
     - 16
   * - AXI write data
     - ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``,
       ``s_axi_wready``
     - 38
   * - AXI write response
     - ``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``
     - 4
   * - clocks and resets
     - ``clk``, ``aclk``, ``rst_n``, ``aresetn``
     - 4
   * - AXI read address
     - ``s_axi_araddr[13:0]``, ``s_axi_arvalid``, ``s_axi_arready``
     - 16
   * - AXI read data
     - ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid``,
       ``s_axi_rready``
     - 36
   * - total
     -
     - 121

The clocks and resets fall in the middle of the north span, with ``clk`` at
x 950.88 um and ``aclk`` at x 952.32 um, about 8 um east of the die's centre
line.

Clock structure
---------------

``clk`` and ``aclk`` enter at the middle of the north edge and each has its
own tree. A trunk runs from each pin down the centre column to the die centre,
and the tree spreads from there to the regions. Insertion delay, from the
clock pin to every register and macro clock pin at the slow corner, is at
most 2.7 ns. The tree is planned for 2.4 ns.

.. list-table:: Insertion delay budget, slow corner
   :header-rows: 1

   * - part
     - budget (ns)
   * - trunk from the pin to the die centre
     - 0.70
   * - region gate
     - 0.35
   * - two buffer levels
     - 0.70
   * - leaf gate
     - 0.35
   * - wire
     - 0.30
   * - total
     - 2.40

Every net, clock nets included, drives at most 8 loads. The ``clk`` tree has
6,538 sinks, so it needs five levels of fan-out, and the two gate levels must
be two of those five rather than added to them. The RTL holds 26 region gates
(two for each lane, one for bank 8's read register, one for each classifier,
two for compaction, and one each for the clustering core, the output and the
AXI side). Synthesis adds 80 fine gates on register enables. Of the 2,136
``sg13g2_slgcp_1`` cells in the final netlist of the Release 1.1 run, 1,963
are the fine gates and their copies. They were counted as every such cell
that is neither a region gate (instance ``*.gate``) nor one of its 147 copies
(``*.gate_1`` and so on).

The only clock gate cell is ``sg13g2_slgcp_1``, which takes 0.36 ns into
39 fF but 0.72 ns into 120 fF at the slow corner. Each region gate is
therefore cloned at the second-to-last buffer level, and every clone drives at
most about 40 fF. The trunk is budgeted segment by segment from the routed RC.
A fine gate copy drives at most four registers within 30 um, which keeps its
clock-pin slew well under the limit, because the gate has drive 1 only.
Every leaf that is not a fine gate copy drives at most seven registers, so
that each lane's revision B flop can join the leaf of the lane's window flag
without a new leaf or a ninth load. The read registers of a lane are behind a
gate that opens only after a bank read, so the revision B flop must not join
their leaves (Revision B).

The ``aclk`` tree serves the AXI slave (122 sinks) and is balanced
against ``clk``, so that the handshakes between the two clocks, which are
timed as synchronous paths, see only the skew between leaves.

The tree builder balances the trunk to its sinks (the region gate copies,
the heads of the free registers and the banks), but not the levels below
them. Those take about 0.5 ns under a small region and up to 1.05 ns under a
large one, where the clock passes a region copy, a branch buffer and a fine
gate copy, each loaded near its limit. After the tree, every branch buffer
whose registers are all more than 0.05 ns ahead of their clock's mean gets a
delay cell ahead of it, and then every such leaf driver, in two rounds on
fresh timing (``flow/cts_repair.tcl``). The delay cells sit below the gates,
so only those on free registers run in idle. The late end of the spread is
set by the single size of the gate cell under the large regions. Smaller
regions would shorten it, but each region copy is a trunk sink whose clock
runs in idle, and with regions within 70 um the idle power would be about
19% of full load (runs, Clock spread).

The final tree meets the cap. The figures below are from the Release 1.1
run (``scripts/clock_insertion.sh``), taken as the late arrival of the rising
edge with the 5% derate and sign-off's extracted parasitics. A sink is a
register, latch or bank clock pin, and the banks count as one region.

.. list-table:: Final tree, slow corner
   :header-rows: 1

   * - clock
     - sinks
     - insertion delay (ns)
     - skew (ns)
     - regions over 2.7 ns
   * - ``clk``
     - 6,538
     - 1.136 to 2.483
     - 1.348
     - 0 of 19
   * - ``aclk``
     - 122
     - 1.923 to 2.011
     - 0.088
     - 0 of 2

The banks stay on the root and are clocked first (1.136 to 1.319 ns), so that
the early clock covers most of their input hold (Bank input hold). Without
them the registers lie between 1.853 and 2.483 ns, and sign-off gives
0.590 ns of skew between registers, without the derate (0.760 ns before the
balance step took its present form). The latest sinks are in the clustering
core. At the fast corner the ``clk`` sinks lie between 0.466 and 0.972 ns.
Revision B adds eight ``clk`` sinks (6,546), and its latest sink is at
2.481 ns at the slow corner.

Sign-off judges clock-pin slew at the typical corner, against 150 ps. The
worst is 115.7 ps in revision A, on a register of the clustering core's row
buffer (``cluster.above_energy[248]``). The same pin sees 184 ps at the
slow corner, which the slew check of that corner passes.

Power grid
----------

The block has one supply (``VDD``, ``VSS``) and a grid on Metal1, Metal5 and
TopMetal1. It has no ring and nothing on TopMetal2, which belongs to the chip.

.. list-table:: Supply grid
   :header-rows: 1

   * - layer
     - direction
     - use
     - width (um)
     - pitch
   * - Metal1
     - horizontal
     - rails along the cell rows
     - 0.44
     - every row
   * - Metal5
     - horizontal
     - straps over each macro
     - 2.0
     - each net every 20 um, VDD and VSS 10 um apart
   * - TopMetal1
     - vertical
     - straps across the die, the block's supply pins
     - 3.0
     - each net every 75.6 um, VDD and VSS 37.8 um apart

The macros' supply pins run upright on Metal4. ``VDD!`` and ``VDDARRAY!``
connect to VDD and ``VSS!`` to VSS. The Metal5 straps pick them up and meet
the TopMetal1 straps above, and the Metal1 rails connect to TopMetal1 by via
stacks where they cross. There are 25 TopMetal1 straps of each net. The first,
a VSS strap, is centred 13.6 um inside the west core edge (x 18.4 um), and the
first VDD strap at x 56.2 um. Every strap runs the full height of the die, so
that the chip can feed it wherever its own straps cross (``flow/pdn.tcl``,
``flow/layout.mk``).

The static drop is at most 3% of the supply on each rail. The chip's grid and
the block's grid are in series, so their drops add and the 3% is shared
between them. The block's part is the drop from its TopMetal1 pins to every
cell and macro supply pin, which sign-off computes with the pins as the
feeds. The chip's part is the drop from the pads to every point of those
straps, which includes the drop along a strap between two of the chip's
TopMetal2 crossings. The integration notes state the split and the measured
drop.

Timing budgets
--------------

Ports
~~~~~

Every port budget counts from the mean clock arrival at the block's
registers, so the insertion delay does not enter it and only the spread of
the port registers about the mean does. The budgets assume that the registers
outside see the clock at the same time, and the insertion delay cap of 2.7 ns
matches the clock of the deserializers' capture flops on the chip for that
reason. Minimum input and output delays are 0, so every port is checked for
hold at the fast corner against an outside path of no delay.

.. list-table:: Port budgets, functional mode
   :header-rows: 1

   * - ports
     - clock
     - outside (ns)
     - left for the block (ns)
   * - ``xtal_data``, ``xtal_valid``, ``xtal_frame_start``
     - ``clk``
     - input 3.6
     - 3.34
   * - ``inj_phase``, ``inj_turn``
     - ``clk``
     - input 2.9
     - 4.04
   * - ``s_axi_*`` inputs
     - ``aclk``
     - input 5.7
     - 8.38
   * - ``s_axi_*`` outputs
     - ``aclk``
     - output 5.7
     - 8.38
   * - ``link_*``
     - ``clk``
     - output 3.2
     - 3.74
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - input and output 2.0
     - 4.94

The block's share is the period less the outside delay and the 0.2 ns setup
uncertainty. For an input it covers the wire from the pin and the register's
setup, and for an output the register's clock-to-output and the wire to the
pin. The requirements give only the AXI input figure, and the same budget is
held for the AXI outputs. The scan ports carry no functional traffic, and
their functional budget only bounds the wiring. In shift mode every port but
the resets has 10 ns of the 40 ns period outside the block.

Bank read path
~~~~~~~~~~~~~~

The read word is captured by a register at the bank's pins (Memories), with
the following budget at the slow corner.

.. list-table:: Bank read budget, slow corner
   :header-rows: 1

   * - item
     - ns
   * - ``clk`` period
     - 7.142
   * - setup uncertainty
     - -0.20
   * - clock to ``A_DOUT`` with the 5% late derate
     - -5.62
   * - wire from ``A_DOUT`` and the register's setup
     - -0.25
   * - skew between the bank and the register
     - -0.10
   * - slack
     - 0.97

The slack of about 1.0 ns leaves no room for a flop placed among its loads,
which is why the read registers are held at the pins during placement. The
final tree clocks the banks ahead of their read registers (Clock structure),
so the skew term is a gain there rather than the 0.10 ns loss budgeted here.

Bank input hold
~~~~~~~~~~~~~~~

The banks' input hold requirement is larger at the slow corner (Memories)
than at the fast one, where it is 0.34 to 0.36 ns. With the 0.05 ns hold
uncertainty and the 5% derates, the budget is 1.2 ns at the slow corner on
every bank input. The delay that covers it is placed once, after the shared
register set of the memory engine and after the input stage's crystal index,
phase and enable registers, ahead of the fan-out to the banks. Hold is
repaired at both corners. In the final tree the early bank clock (Clock
structure) covers most of the requirement, and the worst hold slack at the
bank inputs in the Release 1.1 run is +0.105 ns at the fast corner and
+0.342 ns at the slow corner. The flow repairs hold once more on the
extracted wires after detailed routing, with a margin of 40 ps.

Long wires
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - path
     - length
     - stage
   * - input registers at the west edge to the lane 3 and lane 4 bands
     - about 1.8 mm
     - the whole of S1 to S2
   * - lane bands to the clustering core
     - about 1.2 mm
     - S5 to S6
   * - bank 8's read word to every classifier
     - within the classifier region
     - registered at bank 8's pins, then once in each unit

The bank address of S2 travels the same 1.8 mm from the input stage to banks 3
and 4, and it must also meet the banks' setup.

Revision B
----------

Revision B adds the dead-crystal mask. A calibration word whose spare bit is
set marks its crystal as dead in that phase bin, and the crystal's calibrated
energy is then 0 whatever its energy, time and window (Calibration). A dead
crystal is therefore never a seed, adds nothing to a cluster sum or to the
frame sum, and counts as 0 in the neighbour comparison. The spare bit is still
written and read back over AXI as in revision A, and no register, port or
timing changes. The mask belongs to one calibration word, that is to one
crystal in one phase bin, so a crystal that is dead in every phase bin needs
its spare bit set in all eight of its words. Because the masked energy is 0,
a dead crystal also never makes its row read bank 8.

The spare bit leaves the read register at S3 into one flop per lane, which
sits beside the window flag at S4. Revision A keeps all 32 bits of each read
register, because the memory engine reads a bank word back over AXI from it.
The new flop is clocked with the window flag, every cycle that the lane
clock runs. A flop on the read register's own gated clock would keep the
previous word's mask when the next crystal of the lane has zero energy, and
would then judge a crystal by another crystal's spare bit. The window flag and the mask flag are
combined before they meet the threshold compare, so that the mask adds no gate
to the adder and compare path of S4 and S5, and the latency stays 13 cycles.
That is eight flops and eight gates.

Revision B is built as an ECO on revision A's routed database, with the clock
tree, the macros and the pins frozen and at most 400 cells added or moved.
Each new flop joins the clock leaf of its lane's window flag, which has room
for one more register (Clock structure), and an existing scan chain next to a
flop of the same lane.

Speed grade at 150 MHz
----------------------

The block is also delivered at 150 MHz, for chips that run the trigger
faster, as the levels ``clf150`` (revision A) and ``clf150_revb`` (revision B,
made by the same ECO on ``clf150``'s routed database). It is the same block:
the RTL of the freeze, the outline, the pin positions and layers, the supply
straps, the floorplan and the clock structure described above, so that its
abstract takes the 140 MHz block's place on the chip top. ``clk`` runs at
6.666 ns and ``aclk`` at 13.332 ns, divided from it at the chip top as
before. The port budgets, uncertainties, derates, modes and all other targets
are those of the 140 MHz block, so the share of each port within the block
is 0.476 ns smaller than in the table of port budgets.

Both grades read the same constraint files. The period is the only figure
that differs, and it is set in a file of its own
(``constraints/clf150.sdc``), which sign-off reads ahead of the shared files
and the flow reads through ``CLF_GRADE_SDC``.

.. list-table:: Flow settings that differ between the grades
   :header-rows: 1

   * - setting
     - 140 MHz
     - 150 MHz
     - reason
   * - synthesis target
     - 7,142 ps
     - 6,666 ps
     - the mapping is for area, and the two netlists are the same
   * - setup repair moves
     - all
     - without buffering
     - the buffering move strings ``sg13g2_buf_1`` cells in series on the
       long enables of the gate copies, 45 in one chain
   * - slack at global routing from which detailed routing starts
     - -0.1 ns
     - -0.2 ns
     - global routing reads the adder paths into the frame sum about 0.3 ns
       worse than the extracted layout

Two changes made for the grade apply to both grades. The flow bounds
``scan_en`` and ``test_mode`` by the 40 ns shift period, and the slew repair
after detailed routing uses only ``sg13g2_buf_4`` and larger buffers, with
the fanout bound lifted so that no net is split for its antenna diodes. No
clock leaf is skewed on purpose, and no gate copy was added. The clock tree
of the grade has the same structure as the 140 MHz tree. At the slow corner
its ``clk`` sinks lie between 1.186 and 2.500 ns and its ``aclk`` sinks
between 1.681 and 1.865 ns. At the fast corner the ``clk`` sinks lie between
0.481 and 0.964 ns. Sign-off gives 0.594 ns of skew between registers and a
worst clock-pin slew of 124.2 ps at the typical corner. These figures are
from revision A of the Release 1.4 build, whose setup slack is +0.009 ns and
whose hold slack at the fast corner is +0.042 ns inside the block and
+0.068 ns at the bank inputs.
