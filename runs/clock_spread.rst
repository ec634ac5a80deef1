Clock spread
============

The spread between the ``clk`` registers was 0.76 ns at the slow corner
after Release 1.1's first signing run (sign-off's parasitics). This record
finds where it comes from, tries the changes that the tree allows, and
gives the one taken into the flow. The trials ran the clock tree stage alone
(``make cts``, two threads) on the placed database of that run, and were
judged on the tree stage's own database with placement parasitics, at the
slow corner, by the late arrival of the rising edge. The register spreads
are those that ``make clock-report`` now prints. The figures for the trunk
sinks, the stages below them, the trunk power and the chains come from
one-off OpenSTA sessions on the trials' databases, which are not kept in the
repository. Sign-off figures of the final layout are in runs, Release 1.1.

Where the spread comes from
---------------------------

On the tree stage's database of the first Release 1.1 run, the 6,529 ``clk``
registers lie between 1.644 and 2.335 ns (0.691 ns), and the 1st to 99th
percentile between 1.783 and 2.302 ns. The tree builder joins the clock pin
to 239 trunk sinks (230 region gate copies and 9 heads of free registers).
The clock reaches them between 1.17 and 1.35 ns, except two that hang one
trunk level higher (0.962 and 1.035 ns). The spread therefore lies below the
trunk sinks: from a sink's input to its registers takes 0.48 ns under a copy
with one register and 1.05 ns under ``cluster.cluster_gate.gate_32`` with 86.

- Under a large region the clock passes three weak stages: the region copy
  (``sg13g2_slgcp_1``) into four branch buffers over up to 140 um,
  0.38 to 0.43 ns; a branch buffer (``sg13g2_buf_4``) into eight fine gate
  copies over up to 150 um, 0.36 to 0.39 ns; and a fine gate copy into four
  registers, 0.26 to 0.28 ns.
- Under a small region the same three stages take 0.20, 0.15 and 0.11 ns.
- The balance step delayed only a leaf whose registers were all at least
  0.25 ns ahead of the mean, with nominal delays (0.15, 0.3 and 0.66 ns)
  above what the cells give into a leaf driver (0.114 ns for
  ``sg13g2_buf_1`` and 0.220 ns for ``sg13g2_dlygate4sd1_1``, medians of the
  trial below). It placed 195 delay cells.

The gate cell has one size in the kit, so the late end can be moved only by
smaller regions. The early end can be moved by delay cells below the gates.

Trials
------

Each trial changed only the settings named. Gate copies are those of the
region gates. The trunk power is that of the tree builder's buffers and their
nets, from ``report_power`` at the typical corner with the clock's own
activity and placement parasitics; the same report on the first Release 1.1 run's
tree stage gives 2.19 mW, where the idle power check of that run's final
layout gives 2.22 mW for the same buffers. The idle check of that run also
gives 2.25 uW in idle for each of the 235 gates whose clock runs then.

.. list-table:: Trials at the clock tree stage, slow corner
   :header-rows: 1

   * - trial
     - gate copies
     - trunk power (mW)
     - delay cells
     - hold buffers
     - registers (ns)
     - 1st to 99th percentile (ns)
   * - first Release 1.1 settings
     - 230
     - 2.19
     - 195
     - 504
     - 1.644 to 2.335 (0.691)
     - 1.783 to 2.302 (0.519)
   * - regions within 70 um, branches of 6 within 100 um
     - 409
     - 3.40
     - 15
     - 402
     - 1.672 to 2.134 (0.462)
     - 1.709 to 2.103 (0.394)
   * - as above, ``sg13g2_buf_8`` branch buffers
     - 409
     - 3.40
     - 21
     - 451
     - 1.677 to 2.192 (0.515)
     - 1.710 to 2.140 (0.430)
   * - regions within 70 um, branches of 6 within 100 um, early limit 0.05 ns
     - 409
     - 3.40
     - 247
     - 386
     - 1.729 to 2.134 (0.405)
     - 1.774 to 2.103 (0.329)
   * - regions within 100 um, branches of 6 within 100 um, early limit 0.05 ns
     - 323
     - 3.07
     - 322
     - 489
     - 1.777 to 2.272 (0.495)
     - 1.820 to 2.238 (0.418)
   * - early limit 0.05 ns
     - 230
     -
     - 403
     - 514
     - 1.644 to 2.335 (0.691)
     - 1.841 to 2.302 (0.461)
   * - early limit 0
     - 230
     -
     - 514
     - 480
     - 1.644 to 2.335 (0.691)
     - 1.878 to 2.302 (0.424)
   * - early limit 0, three rounds of leaves
     - 230
     -
     - 1,272
     - 432
     - 1.963 to 2.335 (0.372)
     - 1.986 to 2.302 (0.316)
   * - early limit 0.05 ns, two rounds of leaves, delays into a light load
     - 230
     -
     - 763
     - 457
     - 1.928 to 2.335 (0.407)
     - 1.956 to 2.302 (0.346)
   * - as above, branch buffers first (taken)
     - 230
     - 2.19
     - 596
     - 446
     - 1.955 to 2.335 (0.380)
     - 1.975 to 2.302 (0.327)
   * - as above, early limit 0
     - 230
     -
     - 1,184
     - 407
     - 2.024 to 2.335 (0.311)
     - 2.044 to 2.302 (0.258)

Smaller regions shorten the late end by 0.2 ns, but every region copy is a
trunk sink, and the trunk is most of the idle power (2.22 of 4.43 mW in the
first Release 1.1 run). With regions within 70 um the trunk power rises by
1.2 mW and the 179 further copies add about 0.4 mW in idle, which would
take idle power from 13.7% to about 19% of full load, over the
specification's 15%. Regions within 100 um give about 17%. Neither was
taken further.

Delay cells below the gates cost no idle power, except on the free
registers. The taken balance delays a branch buffer whose registers are all
early by one cell, then the leaves in two rounds, each on fresh timing,
against a limit of 0.05 ns below the mean and with the cells' delays into a
light load (``flow/clock.mk``, ``flow/cts_repair.tcl``). It halves the
spread at the tree stage, 0.691 to 0.380 ns, with 596 delay cells. An early
limit of 0 takes 0.07 ns more for twice the cells. Taken on through global
routing (four threads), the chosen trial routed without overflow, with
setup at +0.061 ns and hold at +0.050 ns after the stage's repairs, and 21
hold buffers in that repair where the first Release 1.1 run had 82 and
-0.020 ns of setup.

Rebuffer chains
---------------

The tree stage's setup repair strings single-fanout buffers in series while
it is held up on a gating check: in the first Release 1.1 run it stayed between
-0.83 and -0.75 ns on ``_77855_/GATE`` from iteration 20 to 150, adding
about one buffer an iteration. With those settings (the first
trial) the tree stage ends with 115 such links (``rebuffer*`` cells whose
only load is another), and the worst setup path of that run's sign-off
passes 19 of them in a row, about 2.7 ns, on the enable of the clustering
core's gates. The tree stage now removes the inner links and repairs once
more (``flow/cts_repair.tcl``). In the taken trial it removed 109 links, and
the second repair found no setup or hold violation and left no link.

Result on the final layout
--------------------------

The clock balance run (runs, Release 1.1) built both revisions with the taken
settings from a clean clone of ``fa75840``. The tree stage gave the same
figures as the trial: 596 delay cells, 109 chain links removed, and the
registers between 1.955 and 2.335 ns on its placement parasitics
(``make clock-report``). On the final layout, with sign-off's parasitics:

.. list-table:: Revision A, slow corner
   :header-rows: 1

   * - figure
     - first Release 1.1 run
     - clock balance run
   * - spread between registers (sign-off, without the derate)
     - 0.760 ns
     - 0.590 ns
   * - registers, with the derate (``scripts/clock_insertion.sh``)
     - 1.647 to 2.462 ns
     - 1.853 to 2.483 ns
   * - ``aclk`` sinks, with the derate
     - 1.577 to 1.981 ns
     - 1.923 to 2.011 ns
   * - port register skew (sign-off)
     - 0.357 ns
     - 0.239 ns
   * - setup (sign-off)
     - +0.108 ns
     - +0.173 ns
   * - hold, fast corner (sign-off)
     - +0.025 ns
     - +0.026 ns
   * - idle over full-load cell power
     - 13.74%
     - 13.63%

Routing takes back part of the gain: the tree stage's 0.380 ns becomes
0.590 ns on the extracted wires, because the balance is computed on
placement parasitics, and it is not repeated after routing. Setup gains
65 ps, from the removed chains. Hold stays where the routed repair's margin
puts it (runs, Release 1.1, Hold by stage). The delay cells raise full-load
power more than idle power, so the idle share falls a little.
