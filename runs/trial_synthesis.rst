Trial synthesis and the number of classifiers
=============================================

The whole design was synthesized at N_CLASSIFIERS = 3, 4, 5 and 6 with
``make cell-counts`` (Yosys with ABC's area script, clock gating, no scan),
on the RTL of the working tree just after commit ``b516dbc``.

.. list-table::
   :header-rows: 1

   * - N
     - cells
     - without buffers and ties
     - cell area (um2)
     - flops
     - clock gates
   * - 3
     - 45,619
     - 37,504
     - 607,149
     - 6,626
     - 83
   * - 4
     - 46,028
     - 37,679
     - 604,484
     - 6,432
     - 85
   * - 5
     - 48,810
     - 40,198
     - 636,269
     - 6,678
     - 89
   * - 6
     - 85,217
     - 42,008
     - 663,579
     - 6,924
     - 93

N = 3 is nearest the requirements' 32,000 cells, but only by 175 cells. At
N = 3 the seed queue must hold two rows instead of one, which costs about what
the fourth classifier does, so N = 3 has more flops and more area than N = 4.
N = 3 also keeps up with the worst legal frame with no margin (32 of 32
cycles), against 24 of 32 at N = 4. The block is built with N = 4. An earlier
count on a less complete RTL (about 17:06, not committed) gave 38,770 and
39,449 cells without buffers for N = 3 and 4.

Every count is about 17% above the requirements' estimate. The planned size
was corrected to the count (specification, classification capacity) rather
than logic removed. The locked planned size of 64,000 cells, twice the
estimate, is a ceiling for the size check and not the estimate
(specification, Classification capacity).

N = 6 has twice the buffers of N = 5 because ABC's buffering breaks down on
the wider fan-out of the background word; that count was not investigated.
