Seed queue proof
================

The seed queue of ``clf_compact``, its frame-end bypass term and its drop
rules serve classifier counts below 4 (Cluster classifier specification,
Queues and drops). At the built size, ``N_CLASSIFIERS`` = 4, the testbench
never reaches the term ``end_count < 4'd2`` of ``bypass`` or the drop logic
(``drop_now``, ``queue_join``, ``frame_dropped``), and seed 2's mutant 105,
which changes that term, survived (runs, Surviving mutants). The earlier bounded check of
56 cycles and the unbounded proof that did not finish were not kept. The
proofs below answer the question for every input stream at N = 4.

.. list-table::
   :header-rows: 1

   * - question
     - answer
     - evidence
   * - can ``drop_now`` be 1
     - never
     - proved (task ``queue``)
   * - can the seed queue hold a row (``queue_busy``)
     - yes, after every row of five to eight seeds, for one or two cycles
     - trace from the crystal pins (task ``reach``)
   * - can ``end_count`` reach 2
     - never, it is 0 or 1
     - proved (task ``queue``)
   * - does ``end_count < 4'd2`` decide the bypass
     - never, because it is always 1
     - proved (task ``queue``)

A row also never arrives at an empty queue while a frame end waits, so the
bypass needs no frame-end term at all. With ``bypass = ~queue_busy`` the
module gives the same outputs in every cycle (Mutant 105 below).
``frame_dropped`` stays 0 and the seed queue's ``drop_count`` stays 0, so at
N = 4 every drop comes from the record FIFO.

Method
------

The proof is split at the result port of ``clf_cluster``, where four rules
about the stream of row results are proved on the upstream logic and then
assumed at the inputs of ``clf_compact``.

.. list-table:: Rules of the result stream
   :header-rows: 1

   * - rule
     - statement
     - proved in
   * - count
     - ``result_count`` equals the number of set bits of ``result_pairs``
     - ``control``, ``window``
   * - third row
     - ``result_valid`` is never high in three consecutive cycles
     - ``control``
   * - rows apart
     - in two consecutive result cycles no column pair holds a seed in both
       rows
     - ``window``
   * - end before row
     - ``result_valid`` is never high in the cycle after ``result_end``
     - ``control``

With these rules the queue behaves as follows. A row of five to eight seeds
bypasses the queue and leaves at most four seeds there, which the head issues
in the next cycle. Another row can arrive in that cycle, but not a third one
after it, and the two rows together hold at most eight seeds, so the second
holds at most three. Every queued row therefore fits the four classifiers, the
queue pops in every cycle in which it holds a row, and a waiting frame end
leaves in the same cycle. ``end_count`` never passes 1 and a row that finds
the queue busy always joins it.

The rows apart rule is the seed rule of the Cluster classifier specification
(Clustering). A seed is strictly greater than its earlier neighbours and at
least equal to its later ones, so two crystals that touch, diagonals
included, are never both seeds. The ``window`` task shows that the RTL keeps
this across the row buffers. When two rows are evaluated in consecutive
cycles, the above row of the second is the centre row of the first and its
centre row is the first one's below row. The task uses helper invariants for
this: a buffer half whose non-zero flag is clear holds zeros, and the window
mask is clear outside a frame end. It also uses one control rule, proved by
the ``control`` task, which states that consecutive evaluations shift the
buffers, never at row 0 and never with the row below masked.

The harness of the ``control`` and ``window`` tasks contains ``clf_input``
and ``clf_cluster``. The eight lanes are free inputs, except that each lane's non-zero flag equals its
calibrated energy being non-zero, which the ``lane`` task proves on
``clf_lane`` with any bank word at every read. The lane proof also passes on
revision B, with the revision B patch of the RTL applied to a copy in
``build/formal``, and the other modules are the same in both revisions.

Assumptions
-----------

.. list-table::
   :header-rows: 1

   * - assumption
     - source
   * - ``scan_en`` is 0
     - Interface, Ports (scan shift enable, 0 in functional mode)
   * - the core starts from a core reset, and ``core_rst_n`` is free at every
       step after that
     - Interface, Resets (the core reset clears the core registers, counters
       and data path)
   * - a clock gate behaves as the latch model of ``sg13g2_slgcp_1`` that the
       bank check simulates
     - the project's model of the kit cell
   * - every lane's non-zero flag equals its calibrated energy being non-zero
     - proved, task ``lane``
   * - the four stream rules at the inputs of ``clf_compact``
     - proved, tasks ``control`` and ``window``
   * - the control rule of the window stage
     - proved, task ``control``

Every other input is free in every cycle. These inputs are the crystal data,
``xtal_valid`` and ``xtal_frame_start`` (so complete, aborted and
one-cycle frames and any gaps are covered), the injection inputs,
``CTRL.RUN``, the settings copy select, both copies of both thresholds, every
bank word and the background word. No AXI write pattern is excluded, and no
rule of the input stream is needed. ``clk`` is modelled with SymbiYosys
``multiclock on``, two solver steps a cycle, so that the region clock gates
act as they do in the RTL. The harnesses connect the modules as ``clf`` does.
That wiring was checked by reading, not by a tool.

Runs
----

From the repository root::

   sby -f -j 3 --prefix build/formal/seed_queue formal/seed_queue.sby

All seven tasks passed in 40 s of wall time on three processes (Yosys 0.69
with read_slang, yosys-abc, Yices). A cycle is two steps.

.. list-table::
   :header-rows: 1

   * - task
     - engine
     - checks
     - time (s)
     - final line
   * - ``lane``
     - abc pdr
     - non-zero flag of the lane output
     - 5
     - ``DONE (PASS, rc=0)``
   * - ``control``
     - abc pdr
     - count, third row, end before row, control rule
     - 13
     - ``DONE (PASS, rc=0)``
   * - ``window``
     - smtbmc yices, k-induction of 30 steps
     - helper invariants, count, rows apart
     - 39
     - ``successful proof by k-induction.``, ``DONE (PASS, rc=0)``
   * - ``queue``
     - abc pdr
     - ``drop_now`` 0, ``end_count`` below 2, queue head at most 4 seeds, no
       row at an empty queue with a waiting end, ``frame_dropped`` and
       ``drop_count`` 0
     - 5
     - ``DONE (PASS, rc=0)``
   * - ``window_cover``
     - smtbmc yices, cover
     - two rows evaluated back to back, and two results back to back with
       five or more seeds in the second, under the ``window`` assumptions
     - 10
     - reached at steps 21 and 25, ``DONE (PASS, rc=0)``
   * - ``queue_cover``
     - smtbmc yices, cover
     - ``queue_busy``, ``end_count`` 1, under the stream rules
     - 5
     - reached at step 3, ``DONE (PASS, rc=0)``
   * - ``reach``
     - smtbmc yices, cover
     - ``queue_busy``, from the crystal pins through ``clf_input``, eight
       ``clf_lane``, ``clf_cluster`` and ``clf_compact``
     - 20
     - reached at step 23, ``DONE (PASS, rc=0)``

The two cover tasks under assumptions show that the assumptions leave the
states of interest reachable, so the proofs are not vacuous.

Trace to a busy queue
~~~~~~~~~~~~~~~~~~~~~

The ``reach`` trace uses ``CTRL.RUN`` 1, ``CRYSTAL_THR`` and ``SEED_THR`` 64,
and calibration word 0x00000008 (gain 8, offset 0, window 0) at words 0 and 1
of banks 0, 2, 4 and 6. In the first cycle after the reset a frame starts
with energy 8192 and time 0 in lanes 0, 2, 4 and 6, and the second cycle
carries the same. This places energy 64 in columns 0, 2, 4, 6, 8, 10, 12 and
14 of row 0. A frame start in the third cycle aborts the frame after its
first complete row. Row 0 then holds eight seeds, four are issued, and the
queue holds the other four at step 23. A complete frame whose rows alternate
between five and three seeds, the worst pattern of the Classification
capacity section, does the same by the reading of ``clf_compact``, because
every row of five or more seeds that meets an empty queue leaves the seeds
beyond four there.

Checks on changed RTL
---------------------

Each change was made in a copy of ``rtl/`` and ``formal/`` under
``build/formal/changed`` and run there with the same command and the task
named.

.. list-table::
   :header-rows: 1

   * - change
     - task
     - result
   * - ``head_fits`` in ``clf_compact`` as ``queue_count[0] < UNITS``
     - ``queue``
     - ``DONE (FAIL, rc=2)``, ``end_count < 4'd2`` fails at step 5
   * - the compare with the crystal above in ``clf_window`` as
       ``center >= above``
     - ``window``
     - ``DONE (FAIL, rc=2)`` in the base case, the rows apart rule of the
       window fails at step 21
   * - the same change
     - ``control``
     - ``DONE (PASS, rc=0)``, the control rules do not depend on the compare

In the first trace a row of eight seeds arrives with its frame end. Its
remaining head of four seeds no longer fits, so the end waits, and a second
frame end arrives before the head leaves. In the second trace rows 0 and 1
both hold 64528 in column 0 and are evaluated back to back, and both crystals
are taken as seeds.

Mutant 105
----------

Because ``end_count`` is always 0 or 1 and a row never meets an empty queue
while it is 1, the frame-end term of the bypass cannot change any output. To
confirm this, a miter of ``clf_compact`` against a copy with
``bypass = ~queue_busy`` was built in ``build/formal/changed/miter``. Both
copies had shared inputs and the four stream rules as assumptions, and all
outputs were compared in every cycle. abc pdr proved them equal in 135 s. The same miter
with ``bypass`` stuck at 0 failed within 5 s. The ``queue`` task also passes
with the term written as ``end_count == 4'd0``. Any change of the term that
keeps it 1 at ``end_count`` 0, such as holding it at 1, is therefore
equivalent at N = 4 and cannot be caught by any test. A change that makes it 0
there removes the bypass, and the bench's timing check catches that (runs,
Surviving mutants). The seed 2 draw was not run again, so the exact change of
mutant 105 was not read here.

Not covered
-----------

* A single PDR run on the same harness that asked for the count, third row
  and rows apart rules without the helper invariants (``PART`` 0) proved the
  first two and ended with ``DONE (TIMEOUT, rc=8)`` at its 40-minute limit.
  The rows apart rule is undecided there, and the result rests on the split
  proofs above.
* Scan shift (``scan_en`` 1) and ``test_mode`` are not covered. The core reset
  is free, which includes any effect of ``test_mode`` on it.
* Only the RTL at N = 4 was checked, and no netlist.
* The miter and the changed copies are not part of ``formal/seed_queue.sby``
  and were run once.
