Surviving mutants
=================

Sign-off's mutants check passed on revision A at the default draw (27 of 30
and 18 of 20) before and after a round of new bench checks. The round ran
``signoff run signoff/clf.toml --only design,bench,coverage,mutants`` at the
default draw and with ``--seed 2`` and ``--seed 3``, on the bench of commit
``f31adc5`` and on the bench before it.

.. list-table::
   :header-rows: 1

   * - draw
     - all mutants, before and after
     - control mutants, before and after
     - caught by the new checks
     - still surviving
   * - default
     - 27/30, 27/30
     - 18/20, 18/20
     - none
     - 5, 22, 23, 92, 98
   * - seed 2
     - 26/30, 27/30
     - 17/20, 17/20
     - 9
     - 11, 25, 29, 101, 102, 105
   * - seed 3
     - 27/30, 29/30
     - 18/20, 19/20
     - 13, 25, 97
     - 4, 109

The new checks are an AXI monitor (a ready stays low while the slave holds a
request of its kind, and falls at the first ``aclk`` edge of a reset in test
mode), each reset alone and both together in test mode, classifier limits at
every unit position, and the exact edge of every frame sum, which is 13 edges
after the last crystal plus the cycles that the frame's seeds wait.

Each remaining survivor was simulated against the unchanged design over all
12 runs, comparing every port in every cycle, and none differed. The reasons:

* 98 and seed 2's 101 are redundant terms. A PDR proof on the clustering
  core shows that 98 never decides its enable.
* 23 adds one internal clearing round to the link reset handshake, and the
  ready and response signals still change at the same ``aclk`` edges.
* 22, 92 and seed 2's 11 hold a lane bank's read enable on. During an AXI
  write that only passes the written word to the macro output, which nothing
  captures, so it costs power alone.
* 5, seed 2's 25 and 102, and seed 3's 4 lose a reset, but the register is
  flushed within the internal core reset, which lasts at least 3 cycles.
  Seed 2's 29 is always written before it is read.
* Seed 3's 109 reads bank 8 for rows without a seed candidate, which costs
  power only.
* Seed 2's 105 changes the frame-end term of the seed queue's bypass. At
  N = 4 no stream reaches it, and a bounded model check of 56 cycles found no
  case (an unbounded proof did not finish in 30 minutes).

The new exact-timing check also catches two hand-made changes of the bypass
condition that the old bench passed, in which every row goes through the seed
queue or rows with a frame end stay out of the bypass. Revision B's bench
gave the same five survivors at the default draw, and no mutant was drawn in
its mask logic.
