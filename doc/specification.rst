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
the interface description, which is the reference for verification together
with this document.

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
     - a new frame is accepted; a frame that has had fewer than 32 valid
       cycles is aborted first
   * - frame start while ``CTRL.RUN`` is 0
     - not a start; with a frame in progress the cycle is an ordinary valid
       cycle of that frame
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
counts it. Its rows are never neighbours of the next frame's rows.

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
     - read back over AXI; no function in revision A

For a crystal with energy E and time T, the corrected time is the signed
difference ``t = T - offset`` (range -1023 to 1023). The calibrated energy is

* ``e = (E * gain) >> 10`` (bits 25:10 of the product, 16 bits, which cannot
  overflow) when ``|t| <= window``, and 0 otherwise;
* then 0 when ``e < CRYSTAL_THR``.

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

* ``e(r, c) > 0`` and ``e(r, c) >= SEED_THR``;
* it is strictly greater than each earlier neighbour in raster order,
  (r-1, c-1), (r-1, c), (r-1, c+1) and (r, c-1);
* it is greater than or equal to each later neighbour, (r, c+1), (r+1, c-1),
  (r+1, c) and (r+1, c+1).

This tie-break makes two adjacent crystals (diagonals included) never both
seeds, so a row holds at most 8 seeds, two adjacent rows at most 8 and a frame
at most 64. The cluster sum is the sum of the nine energies of the 3 x 3
window centred on the seed (20 bits, at most 589,644).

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

* ``R < energy_limit``;
* ``256 * e_seed >= ratio_min * S``;
* ``t_seed >= time_min`` (signed).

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
stream of complete frames, so no cluster of such a stream is ever dropped. A
stream of short (aborted) frames can fill either one. A cluster that finds the
seed queue or the record FIFO full is dropped: its record is not sent, its sum
is not added, ``DROP_COUNT`` counts it and its frame's sum carries the drop
flag. A drop never disturbs records already queued.

The seed queue holds whole rows. A row with seeds joins it only while no
earlier frame's end is still waiting there, otherwise its seeds are dropped.
Where only part of a row fits, the newest seeds (highest columns) are dropped.
The record FIFO counts its free entries at the start of a cycle, so reads in
that cycle make no room, and the records beyond the free entries (the newest)
are dropped. At most one sum leaves a cycle, and a frame's sum can leave in
the same cycle as the next frame's first records.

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
judged with exactly one set of settings. With complete frames back to back, a write
whose response arrives before a frame start takes effect at that frame start
or at the next one.

Classification capacity
-----------------------

The classifiers share one background word a cycle, so they take the seeds of
one row together. With N units a row of a seeds takes ``ceil(a/N)`` cycles.
The worst legal frame takes the cycles below, found by an exhaustive search
over every legal seed pattern of 16 rows (the generator is in ``model/``).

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
with no margin. The trial synthesis of the whole design gave the counts below
(Yosys and ABC, before scan, buffers and ties left out).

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
cells. The planned size is corrected to this count rather than the logic
padded or cut.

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

A lane bank is enabled only for a crystal with non-zero energy. Bank 8 is read
only for a row that holds a seed candidate (a calibrated energy of at least
``SEED_THR`` and above 0). With null frames no bank is enabled.

AXI access to a bank is served only while ``STATUS.IDLE`` is 1. Otherwise it
ends with SLVERR and changes nothing.

Clocks and resets
-----------------

``clk`` and ``aclk`` are synchronous. Their rising edges coincide at every
other rising edge of ``clk`` at the block boundary, and the design works
whichever ``clk`` edge that is. The AXI slave ``clf_axi`` holds only protocol
state on ``aclk``. Registers and memories are on ``clk``. Requests and
acknowledges cross by toggle handshakes, timed as synchronous paths.

``rst_n`` resets the core and ``aresetn`` the AXI slave. Each reset pin feeds
only a two-flop synchronizer in each clock domain, and every internal reset is
asserted and released by clocked flops. Before either end of a handshake is
cleared, the receiving end is blocked, so a reset of one domain alone never
makes a stray or phantom transfer in the other. ``test_mode`` bypasses the
reset synchronizers. The effect of each reset alone and the minimum lengths
are in the interface description.

Clock gating and power
----------------------

Clock gating has two levels. A coarse gate for each region (each lane, the
clustering core, the classifiers, the output, the AXI side) is enabled by that
region's activity. Fine gates from synthesis sit on register enables. All are
``sg13g2_slgcp_1``, with the test enable on ``scan_en``. With null frames only
the input registers, the frame counters and the clock trunk toggle. Idle power
(null frames, standard cells and macros) must stay at or below 15% of
full-load standard-cell power.

Test
----

The block has full scan in 8 chains of about equal length, stitched by
placement, with scan flops ``sg13g2_sdfrbpq_1`` and a lockup latch where a
chain changes between the ``clk`` and ``aclk`` trees. No chain ends on the
first stage of a synchronizer. ``scan_en`` selects shift, ``test_mode`` holds
test conditions (reset synchronizers bypassed). Shift runs at 25 MHz on both
clocks.
