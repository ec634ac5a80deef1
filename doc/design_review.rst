Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each looking for one kind of failure (ordinary
operation, limits and errors, budgets). A second review of the plan added the
cases DR-11 to DR-15, a review of the revision B plan added DR-16 to
DR-20, a review of the 150 MHz grade's budgets added DR-21 to DR-23, and a
review of the change to the AXI port's resets added DR-24 to DR-30. Each row
gives the failing case, its severity, the fix
that the specification carries, and the test or run that covers it. Bench runs
are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-1
     - The last crystal is a neighbour of centres in rows 14 and 15. With
       eight window units both rows leave the window at edge 11 and the sum
       reaches the pins at edge 16, over the limit of 15.
     - high
     - Sixteen window units evaluate a whole row. Rows 14 and 15 leave one
       cycle apart, row 15 against a zero row, and the sum is added in the
       output register (13 edges).
     - ``test=pattern`` (seeds at (14,7) and (15,15) with a back-to-back
       frame), and ``FIGURE latency_cycles`` of ``test=workload`` against
       the goal of 15
   * - DR-2
     - The turn bin, settings and frame number switch at the frame start
       while rows 11 to 15 of the previous frame are still classified.
     - high
     - A frame context (number, turn bin, settings copy) travels with the
       data, and the settings have two working copies.
     - ``test=context``
   * - DR-3
     - A bank write accepted as soon as ``RUN`` reads 0 collides with the
       last rows still reading bank 8.
     - high
     - A bank is accessed only while ``STATUS.IDLE`` is 1, which rises after
       the last frame's sum. Any other bank access ends with SLVERR and no
       change.
     - ``test=handover``
   * - DR-4
     - A reset of one domain alone leaves the toggle handshake with a stray
       acknowledge or a phantom request.
     - high
     - Both sides enter a link reset on either reset and clear their toggles
       only once the other side is blocked. The readies stay low during
       either reset, and the minimum reset lengths cover the handshake.
     - ``test=reset_core`` and ``test=reset_axi``, each at both ``aclk``
       phases and each with a sweep of both resets together
   * - DR-5
     - The region gate ``sg13g2_slgcp_1`` into about 120 fF takes 0.72 ns,
       so the tree exceeds the 2.7 ns insertion cap.
     - high
     - Each region gate is cloned at the second-to-last buffer level, and
       every clone drives at most about 40 fF. The trunk is budgeted by
       segment.
     - The insertion-delay script on every layout (2.483 ns at the slow
       corner in the Release 1.1 run)
   * - DR-6
     - Bank 8 read every cycle costs 3.6 mW, most of the idle budget.
     - medium
     - Bank 8 is read only for a row with a seed candidate, and a lane bank
       only for a non-zero crystal.
     - Power runs on ``test=idle`` and ``test=workload``, macros reported
       apart
   * - DR-7
     - SRAM input hold at the slow corner (0.85 to 1.0 ns) exceeds padding
       sized for the fast corner.
     - medium
     - The hold budget is 1.2 ns at the slow corner. One register set drives
       address, data and mask, with the delay ahead of the fan-out, and hold
       is repaired at both corners.
     - Slow- and fast-corner hold reports to every bank input after the clock
       tree
   * - DR-8
     - Frame starts every second cycle overflow the 16-entry FIFO with no
       full handling.
     - medium
     - An early frame start aborts the frame. A full seed queue or FIFO
       drops the newest cluster, counts it and flags the sum.
     - ``test=abort_drop``
   * - DR-9
     - Rows of 5 and 3 seeds alternating need 40 cycles a frame at N = 2.
     - medium
     - N is chosen from 3 to 6 (24 cycles at N = 4), and the drop path of
       DR-8 covers the queue.
     - The exhaustive search in ``model/seed_bound.py``, and
       ``test=pattern53``
   * - DR-10
     - Four strips in a 1,810 um core leave 143 um for 121 north pins, the
       trunk and the AXI logic.
     - medium
     - The width comes from the macro rows with a centre gap of at least
       200 um, and the height from 50% utilization.
     - Floorplan and pin placement held by the CI floorplan check
   * - DR-11
     - A core reset alone clears both ends of the handshake, so an accepted
       AXI request never gets a response, and a W beat can still be taken
       during the reset.
     - high
     - The AXI side keeps its accepted requests through a core reset and
       answers them SLVERR. All three readies stay low during either reset,
       and the core reset acts only once the AXI side has dropped them, at
       the edge given in the Interface document (Resets).
     - ``test=reset_core``, with a request offered at every ``clk`` cycle
       around the fall of ``rst_n`` at both ``aclk`` phases
   * - DR-12
     - A one-bit frame tag assigns records of a complete frame to the wrong
       frame after a short frame.
     - medium
     - Each record slot carries the full 8-bit frame number.
     - ``test=abort_drop``, ``test=context``
   * - DR-13
     - A short frame lets a settings load overwrite the copy that a complete
       frame is still using.
     - medium
     - The staging copy is loaded into the idle working copy only when no
       frame in flight uses it.
     - ``test=context``
   * - DR-14
     - With the stream stopped in mid-frame, clearing ``RUN`` never reaches
       ``STATUS.IDLE``.
     - medium
     - With ``RUN`` cleared, a frame with no valid cycle for 64 cycles is
       aborted.
     - ``test=handover``
   * - DR-15
     - Asynchronous assertion of ``aresetn`` clears the request toggle at an
       arbitrary time, so the core can execute a stale or partial request.
     - high
     - Internal resets are asserted by clocked flops, and the receiving side
       is blocked before the sender's toggle and payload are cleared. The
       response outputs, which ``aresetn`` clears directly, have answered
       flags of their own on the synchronized reset, so an answered write is
       never issued again.
     - ``test=reset_axi`` (no register changes to an unwritten value, no
       response valid while ``aresetn`` is low, and a counter clear answered
       before the reset is not executed again)
   * - DR-16
     - The revision B flop on a read register's leaf keeps the previous
       word's spare bit when the lane's next crystal has zero energy, because
       that gate opens only after a bank read. A dead crystal then passes, or
       a live one is zeroed. A flop on the window flag's leaf would be a
       ninth load if that leaf were full.
     - high
     - The flop is clocked with the window flag on the lane clock, and every
       leaf of the tree holds at most seven registers, so the leaf has room.
     - ``test=edges`` of revision B (a lone dead crystal in each lane, and
       dead crystals over live ones), equivalence of the ECO netlist with the
       revision B RTL, and the fanout items of the revision B sign-off run
   * - DR-17
     - A new sink on a frozen leaf delays every register on it by about 13
       to 27 ps at the slow corner, which can break hold paths that revision
       A left near zero.
     - medium
     - Hold is judged again at both corners on the revision B database, and
       the ECO repairs what fails on the new nets.
     - slack items of the revision B sign-off run
   * - DR-18
     - If revision A dropped the unused bit 31 of a read register, revision B
       would need a new flop at the bank pin inside the read path's budget.
     - medium
     - All 32 bits of each read register are kept, because the memory engine
       reads bank words back over AXI from it.
     - ``test=bank`` (read-back of every bank word, spare bits included), and
       the ECO, which finds each lane's bit 31 register in the revision A
       database
   * - DR-19
     - The ECO may need delay cells, reset and scan hookup and legalization
       moves beyond eight flops and eight gates, with no count against the
       limit of 400 cells.
     - low
     - The ECO script counts the cells it adds and moves, and sign-off's
       frozen check gives the same figures.
     - frozen items and the ``eco_cells`` goal of the revision B sign-off run
   * - DR-20
     - A calibration set written for revision A with spare bits set masks
       crystals when loaded into revision B.
     - low
     - The interface asks for the spare bit to be written 0 unless the
       crystal is to be masked. Revision A ignores it.
     - ``test=workload`` of revision A, whose random spare bits must change
       nothing
   * - DR-21
     - The latest ``clk`` sink (2.483 ns, slow, derated) is in the clustering
       core, where the worst endpoints are captured. Delaying their capture
       by the 0.30 ns that 150 MHz needs would put them at 2.79 ns, over the
       2.7 ns cap, and the balance step pulls back any launch leaf that is
       advanced on purpose.
     - high
     - Capture-side skew in the clustering core is bounded at about 0.2 ns,
       and a leaf advanced on purpose is named, kept out of the balance and
       checked for hold. The grade needed neither: no leaf is skewed on
       purpose, and the balance step runs as at 140 MHz.
     - the insertion check (``check-clock``) on every layout of the grade,
       and ``flow/endpoint_classes.tcl`` on each, which found no failing
       clustering endpoint once repair stopped building buffer chains (runs,
       First build of the 150 MHz grade)
   * - DR-22
     - The gate has one size, ``sg13g2_buf_8`` branches widened the spread,
       and regions within 70 um moved the late end by 0.20 ns while idle
       power rose from 13.7% to about 19%, so gate enables have no cheap
       lever.
     - high
     - Extra gate copies only where an enable fails, within the idle
       headroom of about 0.45 mW. The enables failed only through the
       repair's buffer chains, so no copy was added, no group was left
       ungated and the RTL is unchanged.
     - the idle power check (``check-power``) on each layout of the grade,
       and the failing endpoints by class before (the Release 1.1 layout at
       6.666 ns) and after (runs, Release 1.1 layout at 150 MHz, First build
       of the 150 MHz grade)
   * - DR-23
     - The flow leaves ``scan_en`` free and times it into the gate copies
       within one functional period, about -0.24 ns at 150 MHz on the
       Release 1.1 layout, which would lead the flow's setup repair on a
       path that sign-off holds at 0 in ``func`` and times at 40 ns in
       ``shift``.
     - medium
     - The flow bounds ``scan_en`` and ``test_mode`` by the 40 ns shift
       period (``constraints/clf_flow.sdc``, with its reason), and their hold
       is still repaired. Both grades read this constraint. Sign-off's mode
       ``shift`` leaves ``scan_en`` free, so its paths are timed there.
     - the mode ``shift`` of every sign-off run from Release 1.3 on, the
       first timing of the Release 1.1 layout at 6.666 ns (runs, Release 1.1
       layout at 150 MHz), and the flow's worst endpoint at each stage of the
       grade, which is a functional one
   * - DR-24
     - With a late core synchronizer the stated edges are wrong: with
       ``aclk`` rising with the first ``clk`` edge the core reset acts at the
       sixth edge, not the fifth, and with ``aclk`` rising with the second
       it still acts at the fifth.
     - medium
     - The Interface document (Resets) counts each step from the core's
       link reset and gives both phases, nominal and late.
     - ``test=reset_core`` at both phases for the nominal edges. The late
       edges are proved with a late synchronizer model (``make
       formal-resets``, runs, Reset edges proof); the bench has no
       metastability model.
   * - DR-25
     - The Resets table answers every accepted request on a core reset, the
       text only complete ones, so a write with only AW taken would get
       SLVERR before its W, which AXI forbids.
     - medium
     - Only complete requests are answered, and a request complete at or
       before the edge at which the readies fall is answered at that edge or
       the next.
     - ``test=reset_core``, exactly one response for every accepted request
       offered around the fall of ``rst_n``
   * - DR-26
     - An ``aresetn`` pulse shorter than its minimum, which the synchronizer
       misses, clears a waiting response while the slave still waits for its
       handshake, so that channel stays busy until the next reset.
     - medium
     - None in the RTL. The Interface document requires ``aresetn`` free of
       glitches and at least 4 ``aclk`` cycles long. A response presented
       again from the answered flags would carry a cleared response code and
       read data.
     - ``make formal-resets``: task ``short_pulse`` (one ``aclk`` edge)
       shows a response raised while the synchronized reset is low, and
       task ``release`` proves none at the minimum of 4 cycles (runs, AXI
       reset release proof); the busy channel itself is not tested
   * - DR-27
     - The release of the link reset exchange and the end of the core reset
       are not given, nor when the SLVERR of a core reset comes or whether a
       sum leaving before the core reset acts is sent.
     - low
     - The Interface document (Resets) gives the end of the core reset for
       either release order, the edge of the SLVERR and the last sum sent.
     - ``test=reset_core``, the edge of each SLVERR and every sum due before
       the core reset acts. The end of the core reset is checked only as the
       end of the window without handshakes.
   * - DR-28
     - After ``aresetn`` falls the readies stay high for two or three
       ``aclk`` edges, so a handshake there is taken and then dropped.
     - low
     - None in the RTL. AXI requires the master to hold its valids low
       during reset, and the Interface document says so.
     - none
   * - DR-29
     - The new path from ``aresetn`` to the clear pins of the response flops
       has no stated timing, and the minimum input delay of ``scan_en`` in
       ``shift`` is not given.
     - low
     - None needed. Both SDC modes bound every path from the reset pins to
       one core period with a written reason, and the shift inputs keep a
       minimum delay of 0 counted from the mean clock arrival, so their hold
       is repaired by the flow.
     - the sdc, constrained and exceptions checks and hold in ``shift`` of
       the Release 1.3 run
   * - DR-30
     - From a random start in which the AXI side's link reset and a ready
       are both high, ``rst_n`` alone makes the core reset act at the third
       edge while the ready still takes a transfer at the fourth.
     - low
     - None. Such a state is not reachable, because the AXI side drops its
       readies at the edge at which it raises its link reset, and a reset
       alone leaves the other domain in a reachable state. Random start
       states are used where both resets are applied.
     - none

