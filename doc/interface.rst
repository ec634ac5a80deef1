Interface
=========

This is what is seen at the ports and registers of ``clf``. The functions
behind them (calibration, clustering, classification, frame control and the
settings copies) are defined in the specification. Every output is driven
directly by a register.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - meaning
   * - ``clk``
     - in
     -
     - core clock, 140 MHz
   * - ``aclk``
     - in
     -
     - AXI clock, 70 MHz, divided from ``clk`` at the chip top
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``aresetn``
     - in
     - async
     - AXI reset, active low
   * - ``xtal_data[191:0]``
     - in
     - ``clk``
     - eight crystals, lane L at bits 24L+23 to 24L
   * - ``xtal_valid``
     - in
     - ``clk``
     - the cycle carries crystals
   * - ``xtal_frame_start``
     - in
     - ``clk``
     - first cycle of a frame, with ``xtal_valid``
   * - ``inj_phase[2:0]``
     - in
     - ``clk``
     - injection-phase bin, sampled at the frame start
   * - ``inj_turn[3:0]``
     - in
     - ``clk``
     - turns since injection, sampled at the frame start
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - in, out
     - ``aclk``
     - AXI4-Lite slave, 14-bit byte addresses, 32-bit data, ``wstrb``, no
       ``prot``
   * - ``link_rec_valid[1:0]``
     - out
     - ``clk``
     - slot 0 and slot 1 hold a record
   * - ``link_rec0[31:0]``, ``link_rec1[31:0]``
     - out
     - ``clk``
     - cluster records of slots 0 and 1
   * - ``link_rec_frame0[7:0]``, ``link_rec_frame1[7:0]``
     - out
     - ``clk``
     - frame number of the record in slot 0 and slot 1
   * - ``link_esum_valid``
     - out
     - ``clk``
     - a frame sum is on the link
   * - ``link_esum[25:0]``
     - out
     - ``clk``
     - frame sum of unmarked, undropped clusters
   * - ``link_esum_flags[1:0]``
     - out
     - ``clk``
     - bit 0 aborted frame, bit 1 dropped cluster
   * - ``link_frame[7:0]``
     - out
     - ``clk``
     - frame number of the sum
   * - ``scan_en``
     - in
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     -
     - test mode, 0 in functional mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - shift
     - scan chains; ``scan_out`` is 0 in functional mode

Link
----

The link has no back-pressure. Each output is 0 while its valid bit is low:
``link_rec0`` and ``link_rec_frame0`` with ``link_rec_valid[0]``,
``link_rec1`` and ``link_rec_frame1`` with ``link_rec_valid[1]``, and
``link_esum``, ``link_esum_flags`` and ``link_frame`` with
``link_esum_valid``. A single record is always in slot 0, so
``link_rec_valid`` is never 2'b10. Records leave in the order given in the
specification, slot 0 before slot 1. ``link_esum_valid`` is high for one cycle
for each accepted frame, in frame order.

Registers
---------

The AXI address space is 16 KB of byte addresses. Address bits 1:0 are
ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x0000 + 0x400 b + 4 a
     - bank b (0 to 8), word a
     - rw
     - not reset
     - calibration (banks 0 to 7) or background (bank 8) word
   * - 0x3000
     - ``CTRL``
     - rw
     - 0
     - bit 0 ``RUN``
   * - 0x3004
     - ``STATUS``
     - ro
     - 1
     - bit 0 ``IDLE``, bit 1 ``PENDING`` (settings update waiting)
   * - 0x3008
     - ``CRYSTAL_THR``
     - rw
     - 0
     - bits 15:0, staging copy
   * - 0x300C
     - ``SEED_THR``
     - rw
     - 0
     - bits 15:0, staging copy
   * - 0x3010
     - ``FRAME_COUNT``
     - ro
     - 0
     - bits 7:0, number that the next accepted frame will get
   * - 0x3014
     - ``ABORT_COUNT``
     - ro, write clears
     - 0
     - bits 15:0, aborted frames, saturating at 0xFFFF
   * - 0x3018
     - ``DROP_COUNT``
     - ro, write clears
     - 0
     - bits 15:0, dropped clusters, saturating at 0xFFFF

Undefined register bits read as 0 and ignore writes. Any write to
``CRYSTAL_THR`` or ``SEED_THR`` sets ``STATUS.PENDING``, even one with no
strobe bit set. ``STATUS.PENDING`` reads 1 only while frames in flight still
use the working copy that the update must go to, since the load follows one
``clk`` cycle after the last of them has sent its sum (one cycle after the
write when none is in flight). ``STATUS.IDLE`` rises two ``clk`` cycles after
``CTRL.RUN`` is cleared or the last frame's sum is on the link pins,
whichever is later,
and falls in the cycle after ``CTRL.RUN`` is set. A write to a register
changes only the bytes whose ``wstrb`` bit is set. A write to ``STATUS`` or
``FRAME_COUNT`` is ignored and answered OKAY. A write to ``ABORT_COUNT`` or
``DROP_COUNT`` clears it, whatever the data and strobes, and a read does
not. ``ABORT_COUNT`` counts an aborted frame at the second ``clk`` edge
after the cycle that aborts it (specification, Frame control).
``DROP_COUNT`` counts a dropped cluster no later than the ``clk`` edge that
ends the cycle in which its frame's sum is on the link pins. Any other address
(0x2400 to 0x2FFF, 0x301C to 0x3FFF) is answered SLVERR, reads return 0 and
nothing changes.

A bank access is served only while ``STATUS.IDLE`` is 1, and is otherwise
answered SLVERR with no change (read data 0). A bank write uses ``wstrb`` as
a byte mask. The banks are not cleared by any reset.

Bit 31 of a calibration word is the spare bit. Revision A stores it and reads
it back with no other effect. Revision B reads a set spare bit as a dead
crystal and forces that crystal's calibrated energy to 0 (specification,
Revision B), so calibration sets written for revision A must have the bit
clear unless the crystal is meant to be masked.

AXI behaviour
-------------

The slave holds at most one write and one read. A write is held from the
handshake of its first channel to its B handshake, and a read from its AR
handshake to its R handshake. ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` are high while the slave can take that channel, and the
ready of a channel is high again from the ``aclk`` edge of the response
handshake that frees it. AW and W of a write may come in either order or together. A write
executes once both are taken, and a read once AR is taken. When a write and a
read are both waiting, the one that became complete first executes first, and
the write first when both became complete in the same ``aclk`` cycle. Each
request gets exactly one response. ``s_axi_bresp`` and ``s_axi_rresp`` are 0
(OKAY) or 2 (SLVERR). ``s_axi_bresp``, ``s_axi_rresp`` and ``s_axi_rdata`` are
0 while their valid is low. With both resets released, every request is
answered within 16 ``aclk`` cycles of the handshake of its last channel.

A register write takes effect in the core in one ``clk`` cycle between the
handshake of its last channel and the rise of ``s_axi_bvalid``. A read samples
its register in one ``clk`` cycle between the AR handshake and the rise of
``s_axi_rvalid``.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - outcome
   * - ``rst_n`` alone
     - 4 ``clk`` cycles
     - Core registers, counters, frame number, settings copies and the data
       path are cleared. Frames in progress or in flight are lost and send no
       sum. Bank contents are kept. ``s_axi_awready``, ``s_axi_wready`` and
       ``s_axi_arready`` are low. Every complete request that has no response
       yet is answered SLVERR (read data 0); a bank write answered so may or
       may not have been done.
   * - ``aresetn`` alone
     - 4 ``aclk`` cycles
     - The AXI slave is cleared and sends no response for requests accepted
       before. The core and its data taking are not disturbed. A request that
       the core had already taken completes there; a request that it had not
       taken is dropped. Nothing else is written.
   * - both
     - as above, each
     - both outcomes

Internal resets are asserted and released by clocked flops, so both clocks
must run during a reset, and a reset acts only after its synchronizer.
``s_axi_bvalid`` and ``s_axi_rvalid`` are the exception: ``aresetn`` clears
them, with ``s_axi_bresp``, ``s_axi_rresp`` and ``s_axi_rdata``, as soon as it
falls, and they stay 0 while it is low. ``aresetn`` must be free of glitches,
because a pulse shorter than its minimum can clear a response that the slave
still waits to hand over, and the channel then stays busy until the next
reset. On an AXI reset the readies fall at the second ``aclk`` edge after
``aresetn`` falls (the third if the synchronizer goes metastable), and AXI
requires the master to hold its valids low from the fall of ``aresetn``.

A core reset is counted in ``clk`` edges after the fall of ``rst_n``. The
core's synchronizer raises its link reset after the second edge (the third
if it resolves late). The AXI side answers at the next ``aclk`` edge by
raising its own link reset and dropping ``s_axi_awready``, ``s_axi_wready``
and ``s_axi_arready``, and the core reset acts at the next ``clk`` edge, so
the AXI port takes no transfer once the core is in reset. With ``aclk``
rising with the first edge after the fall, the readies fall at the third
edge and the core reset acts at the fourth (the fifth and sixth when late).
With ``aclk`` rising with the second edge, they fall at the fourth edge and
the core reset acts at the fifth, late or not. When the AXI side is already
in reset, its readies are low and the core reset acts at the third edge (the
fourth when late). The core runs until that edge. A sum that is on the link
pins before it is sent, and records still queued and frames in progress or
in flight at it are lost.

A request that is complete at or before the edge at which the readies fall
is answered SLVERR at that edge, or at the next ``aclk`` edge if it completes
at that edge, and not at all on an AXI reset. A response that rises before
the readies fall may be OKAY or SLVERR. A register write answered SLVERR
leaves the register at its reset value. A write of which only AW or only W
had been taken waits and is executed normally after the reset.

Once the synchronizer has taken a fall of ``rst_n``, the exchange completes
however soon ``rst_n`` rises again, so the minimum of 4 ``clk`` cycles only
has to cover the synchronizer. The core reset ends at the second ``clk``
edge after its synchronizer releases (the fourth after ``rst_n`` rises, the fifth when late). When
``aresetn`` is released later, the core reset ends at the first ``clk`` edge
after the third ``aclk`` edge after ``aresetn`` rises (the fourth when late).
The readies rise within 8 ``aclk`` cycles after both pins are high (9 when a
synchronizer resolves late). After
``rst_n`` rises, ``CTRL.RUN`` is 0, so no frame is accepted until it is set.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - AXI write and read waiting together
     - executed in the order given under AXI behaviour
   * - AXI bank access while a frame is in flight
     - SLVERR, no change; the frame is undisturbed
   * - register write and a frame start within the write's window
     - order free: the frame start sees the old or the new value
   * - ``CTRL.RUN`` cleared while a frame is in progress
     - the frame completes; ``STATUS.IDLE`` rises after its sum
   * - setting written while frames use the working copies
     - each frame keeps its copy; the update is loaded at a later frame start
       (specification, frame context and settings)
   * - counter clear and a counted event in the same ``clk`` cycle
     - the clear wins and the event is not counted
   * - frame start before the 32nd valid cycle
     - the running frame is aborted (specification, frame control)
   * - full seed queue or record FIFO
     - the new cluster is dropped, queued records are kept
   * - ``rst_n`` during an AXI transfer
     - SLVERR for a complete request without a response, OKAY or SLVERR for
       one answered before the readies fall (resets above)
   * - ``aresetn`` during an AXI transfer
     - no response; at most the request already taken by the core takes
       effect
