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
  case (an unbounded proof did not finish in 30 minutes). A later proof
  shows that the term never decides the bypass at N = 4 (runs, Seed queue
  proof).

The AXI reset change of commit ``7fe1541`` (runs, Release 1.3) leaves the
default draw with survivors 5, 22, 23, 92 and 97. Survivor 97 is the change
that was 98 before, the clustering core's term at ``rtl/clf_cluster.v``
line 146: the same command on the RTL and bench of ``bec2463`` lists it as
98, with 5, 22, 23 and 92 unchanged. The new RTL adds no survivor.

The port comparison was then repeated on the new RTL, with a script that
the earlier comparison lacked. ``make survivor-compare`` applies each
survivor's change, kept as a patch in ``tests/survivors``, to a copy of
``rtl/``. ``scripts/survivor_compare.sh`` runs the copy under its own module
names beside the unchanged design in one simulation (``tb/port_compare.sv``).
The copy's inputs are the bench's design inputs, and all 18 output ports
are compared at both edges of ``clk`` and ``aclk`` and at every change.
Verilator draws random initial values from the instance path, so both
copies could not start alike from random values. Each of the 12 runs
therefore starts once with every register at 0 and once at 1, as sign-off's
own bench runs do. On commit ``e14ccb9`` the five survivors gave 0 differing
cycles in all 24 runs. The unchanged copy also gave 0. Caught mutant 0 of
the same draw (``accepted[a] & ~records[32*a+31]`` stuck at 1 in
``clf_output``) differed in 11 of 12 runs from 0 and in all 12 from 1,
first on ``link_esum``. This case is kept in ``make check-cases``. Each copy
takes about 40 s on 3 threads.

A scratch monitor of internal nets, not kept, gave the reasons below for
the new RTL. Survivor 5's ``queue_count`` equalled the design's at every
``clk`` edge in all 24 runs. The seed queue was empty at each of the 336
and 130 core resets that ``reset_core`` and ``reset_axi`` give in traffic,
the shortest lasting 3 edges. Runs from five random starts showed the same
port differences for survivor 5 as for the unchanged copy, all from the
random start itself. Survivor 23's ``enter_cleared`` differed on 4 to 3,448
edges a run, and never at a port. Survivor 97's ``normal_trigger`` never
differed. This is simulation only, and the proof on the clustering core
was not run again. Since the commit that recorded it (``59936a0``) the RTL
has changed only in ``clf.v``, ``clf_axi.v`` and ``clf_regs.v``, so the
clustering core it read is the same.

The new exact-timing check also catches two hand-made changes of the bypass
condition that the old bench passed, in which every row goes through the seed
queue or rows with a frame end stay out of the bypass. Revision B's bench
gave the same five survivors at the default draw, and no mutant was drawn in
its mask logic.

Bank enable check
-----------------

Survivors 22 and 92 of the default draw and 11 of seed 2 hold one lane bank's
read enable high, and 109 of seed 3 reads bank 8 for every row. No port shows
any of them, and the sign-off bench may not name a signal inside the design,
so the bench cannot catch them. They cost power, which the idle power target
counts.

The Memories section of the specification now gives the rule for every bank
enable, and ``scripts/bank_check.sh`` (``make check-banks``) holds the RTL to
it. The script builds the RTL with the unchanged sign-off bench under
``tb/bank_check.sv``, a top that instantiates the bench and reads the pins of
the nine bank wrappers, the AXI ports and the bench's reference model. It runs
the 12 runs of the design description and fails unless each ends with BENCH
PASS and no violation. The check adds nothing to the bench or to
``design.json``, so sign-off sees nothing of it. With ``DESIGN=designs/clf_revb.json`` the script
checks revision B's sources. Both revisions pass, each in 22 s for the build
and the 12 runs on 3 threads. The workload run of revision A reports::

   +test=workload: 67814 edges, 4370 lane reads for crystals, 918 bank 8 reads for rows, 4619 AXI accesses with 4608 bank cycles, 0 violations

The survivors themselves were then run. Each mutant's change, as
``mutants.csv`` gives it, was written into a copy of ``rtl/`` outside the
repository, with a term or net of one lane changed in that lane only. The
check ran on the copy through a design description that lists it::

   DESIGN=copy/design.json scripts/bank_check.sh

For revision B the copy was a whole checkout, changed before ``make
revb-sources``. Besides the four survivors of revision A, revision B's seed 8
draw left four that touch the bank enables, and these were run too. The check
fails on all eight, on the bench as it stands after the seed 5 tests below.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - runs failed
     - first line of the bank run
   * - 22, default
     - lane 5 ``mem_ren`` stuck at 1 in ``live_1 | mem_ren``
     - 11 of 12
     - ``bank 5 enabled with A_REN 1 and A_WEN 1``
   * - 92, default
     - lane 6 ``read_enable`` stuck at 1
     - 11 of 12
     - ``bank 6 enabled with A_REN 1 and A_WEN 1``
   * - 11, seed 2
     - ``memctl.mem_ren[3]`` stuck at 1
     - 11 of 12
     - ``bank 3 enabled with A_REN 1 and A_WEN 1``
   * - 109, seed 3
     - ``right_candidates`` stuck at 1 in ``center_candidates``
     - 12 of 12
     - ``bank 8 read of word 80 (turn bin 5, row 0) at cycle 3878 belongs to
       no row of a seed candidate``
   * - revision B 9, seed 8
     - bank 8 ``mem_ren`` stuck at 1 in ``request | mem_ren``
     - 11 of 12
     - ``bank 8 enabled with A_REN 1 and A_WEN 1``
   * - revision B 15, seed 8
     - lane 7's seed candidate flag reduced to a non-zero energy
     - 11 of 12
     - ``bank 8 read of word 80 (turn bin 5, row 0) at cycle 3910 belongs to
       no row of a seed candidate``
   * - revision B 27, seed 8
     - ``center_candidates`` stuck at 1 on a row shift
     - 12 of 12
     - as 109
   * - revision B 31, seed 8
     - ``memctl.mem_ren[7]`` stuck at 1 after reset
     - 11 of 12
     - ``bank 7 enabled with A_REN 1 and A_WEN 1``

The idle run passes the held read enables, because it writes no bank and
``A_REN`` is free while ``A_MEN`` is low. The bench itself passes all eight
except revision B's 15, which its context run now catches (below).

The mask logic of revision B was drawn only in some draws, so revision B was
run with seeds 2 to 8 (``signoff run signoff/clf_revb.toml --only
design,bench,coverage,mutants --seed N``, on the bench before the seed 5 tests
below). Every mask mutant drawn was caught or proved equivalent.

.. list-table::
   :header-rows: 1

   * - draw
     - mask mutants
     - all
     - control
   * - default
     - none
     - 27/30
     - 18/20
   * - seed 2
     - 4 ``dead_4`` stuck at 0, caught
     - 27/30
     - 17/20
   * - seed 3
     - 19 ``live_4 & open_window`` stuck at 0, caught; 21 ``dead_4`` never
       reset, proved equivalent
     - 29/30
     - 19/20
   * - seed 4
     - 21 ``open_window`` inverted, caught
     - 28/30
     - 17/20
   * - seeds 5 to 7
     - none
     - 23/30, 29/30, 27/30
     - 17/20, 17/20, 14/20
   * - seed 8
     - 16 ``live_4 & open_window`` stuck at 1, caught
     - 24/30
     - 17/20

Seed 5
------

Seed 5 failed the mutants check on both revisions, with 25 of 30 on revision
A and 23 of 30 on revision B, and showed three gaps of the bench.

* Survivor 9 sets bit 5 of the centre in the compare of column 7's window
  unit with its left neighbour. No frame held two neighbours whose order
  that bit decides.
* Survivor 24 inverts bit 4 in lane 4's test for a non-zero energy, which
  fails only for an energy of exactly 16.
* Revision B's survivor 25 holds lane 7's ``sel_3`` at 0, so that the lane
  always uses the first settings copy. Revision A's context run catches it.
  Revision B's context run kept the random spare bits of its calibration
  words, so the mask removed about half of its crystals and the case was
  lost.

The edges run now ends with two sets of frames, written from the seed rule
and the calibration. Pairs of neighbours, equal or one apart, are placed in
each direction of the seed rule and across every column, at 0xAAAA and
0x5555 and one below each, so that every bit of each compare alone decides
which crystal of some pair is the seed. Each crystal gets the gain that gives
its energy exactly. Then a seed in every lane has a neighbour of each
single-bit energy, 1 to 32768, so that each bit alone makes an energy
non-zero and adds it to a cluster sum. The runs stay at 12, and all 12 take
3 s of simulation. ``eco/bench.patch`` now clears the spare bits in the
context and bank runs, as it already did in the other runs that place
crystals for another purpose, and it still applies with ``patch -F0``.

Each run below is ``signoff run ... --only design,bench,coverage,mutants -j 3``
with its own ``--out`` folder, on the working tree after commit ``1e48f6d``.

.. list-table::
   :header-rows: 1

   * - draw
     - all, before and after
     - control, before and after
     - caught by the new tests
     - still surviving
   * - revision A, seed 5
     - 25/30, 27/30
     - 17/20, 17/20
     - 9, 24
     - 0, 8, 18, 99, 102, 109
   * - revision B, seed 5
     - 23/30, 26/30
     - 17/20, 17/20
     - 9, 24, 25
     - 0, 2, 8, 18, 99, 102, 109
   * - revision A, default
     - 27/30, 27/30
     - 18/20, 18/20
     -
     - 5, 22, 23, 92, 98
   * - revision B, default
     - 27/30, 27/30
     - 18/20, 18/20
     -
     - 5, 22, 23, 92, 98

The mutants check now passes in all four runs, and design, bench and coverage
pass in each. With the changes of 9 and 24 written into a copy of ``rtl/``,
the edges run reports::

   MISS frame 8 record 17 row, column: expected (6,6) flag 0 time 0 energy 682, got (6,7) flag 0 time 0 energy 682
   MISS frame 22 field sum: expected 3145272, got 3145256 (flags 00, settings version 8)

Not covered: the bank check judges frame control, settings copies and bank
contents through the bench's reference model, so it sees no more of them than
the model does. It does not judge the four ``clk`` edges after ``rst_n``
falls, it holds an access cut by a reset only to at most one enabled cycle,
and it gives bank 8 reads no cycle beyond their order and the frame's sum.
Seed 5's survivors 0 and 18 clock a region or a read register more often than
needed, which costs power too, but no bank pin shows it, so the bank check
does not catch them. Seed 5's survivor 8 and the rest were not looked at
again in this round.
