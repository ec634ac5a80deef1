First full pass and sign-off
============================

The flow of commit ``785f00f`` (as it stood while it ran) took the RTL of
commit ``b516dbc`` through the clock tree, global route, detailed route,
fill and GDS, and ``signoff run signoff/clf.toml`` ran every check on the
result, in both modes at the slow, typical and fast corners.

.. image:: clf_routed.png
   :width: 600

Verdict: SIGNOFF FAIL, 25 checks passed. Among them are DRC (the kit's main
and extra rules), LVS, routing (no router violation, open or short),
antennas, grid, the drop (0.056% with the feeds at the chip's strap
crossings, against the block's 1.5%), power (33.1 mW over the workload's
stream of frames), gate simulation on the synthesized and final netlists
from four start states, equivalence, crossings, coverage, mutants (90% and
90%), clocks (clock-pin slew 147 ps against 150 ps at the typical corner,
port skew 0.35 ns), constraints and exceptions. The failures::

    FAIL  structure    5 of 7 items passed
            fail constant_output: ... s_axi_bresp[0], s_axi_rresp[0]
            fail unread_input: ... s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
    FAIL  electrical   15 of 19 items passed
            fail slew/func/slow_1p08V_125C: 25 pins over; worst lanes[4].calibration.bank.memory/A_BM[24] 0.7879 ns (at most 0.5952)
    FAIL  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.6754 ns (at least 0), classifiers[1].classifier.record_valid$_DFF_PN0_/Q to output_stage.link_esum_flags[1]$_DFF_PN0_/D; 15 of 15357 endpoints miss
    FAIL  rtl          4 of 6 items passed
            fail registers: 3733 of 6018 registers' next states differ from the RTL

Hold passed at every corner (worst +0.015 ns), bank inputs included.

Diagnosis and what follows:

* structure: both follow from the interface (responses are OKAY or SLVERR,
  registers are word-wide). They are now listed under ``[[allow]]`` with
  that reason.
* electrical: the shared memory register set drives the data and mask pins
  of all nine banks across the die. The hold padding sits ahead of the
  fan-out by design, so the fan-out itself needs buffering to the banks'
  slew limit of 0.595 ns.
* slack: the worst endpoints are in the output stage's flag and sum logic
  after the classifiers. The RTL of ``0df7287`` restructured these paths
  (placed slack +0.34 ns) but is not yet routed.
* rtl: the RTL changed while this run was in progress, so the layout no
  longer matched it. The next layout is of the new RTL.

Not run in this pass: the project's own checks on the routed database
(clock insertion, idle power, scan shift, four-state simulation, TopMetal2
spacing), because the flow moved on to the new RTL before they were run.

The RTL round that followed
---------------------------

The RTL of ``0df7287`` answers the failing paths and the idle power of this
pass. Synthesized and placed by the flow of that time (slow corner, 5% OCV,
ideal clocks, placement parasitics):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst setup slack, register to register
     - -0.33 ns
     - +0.57 ns
   * - worst setup slack, all paths
     - -0.33 ns
     - +0.34 ns
   * - cells, without buffers and ties
     - 37,822
     - 37,098
   * - flops on the bare clock
     - 253
     - 42
   * - idle over full load, no clock tree
     - 20.1%
     - 5.6%
   * - idle over full load, old trial tree
     - 28.8%
     - 20.4%

Idle power now rests on the clock tree: with the old trial tree, 5.9 mW of
the 7.1 mW idle is the tree's trunk to the 106 gates, the 42 ungated flops
and the nine SRAM clocks. After that tree, the new lane input-register gates
miss by 0.04 ns, because the energy pins reach them through a 14-bit OR while
the gate's clock arrives about 0.8 ns before its flops'. Both are for the
clock tree rework. The bench does not catch a change of the compaction's
bypass condition (``end_count < 2`` to ``< 1``), which only a random
comparison against the old RTL did; this is listed as a bench weakness.
