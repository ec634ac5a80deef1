First placement and trial clock tree
====================================

The flow of commit ``0ca424e`` placed the RTL of commit ``b516dbc`` on the
designed floorplan (core 1877.28 x 1232.28 um, 50.0% utilization after scan),
then built a trial clock tree with the stock tree builder and repaired timing
with the SDC read again.

.. image:: clf_placed.png
   :width: 600

Timing
------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
   * - global placement
     - -0.20
     - -0.45
     -
   * - detailed placement
     - -0.33
     - -0.98
     - -0.24
   * - after the tree and repair
     - +0.04
     - 0.00
     - +0.04

The worst placed path ran from ``compact.end_count[2]`` to
``compact.end_entry[1][1]`` through about 32 logic levels, in the seed
queue's frame-end bookkeeping. Earlier RTL states had shown
``output_stage.count`` to ``link_esum`` (45 levels, -0.79 ns) and the
classifiers' ratio multiply (-0.25 ns); both were restructured in the RTL
before this run. Holding each lane's read registers at its bank during global
placement raised the bank read path from 0.23 to 1.20 ns of slack. Repair
added 664 hold buffers.

Trial tree
----------

The stock tree missed the insertion cap, as design review finding DR-5
predicted. From ``make clock-report`` (slow corner, late arrival, placement
parasitics)::

    clk    skew over 6320 sinks, macros included: 0.742 ns (latency 2.453 to 3.195 ns)
    aclk   skew over 122 sinks, macros included: 0.106 ns (latency 1.402 to 1.508 ns)
    groups over the 2.7 ns insertion cap: 21

The depth is pin driver 0.22 ns, trunk about 1.0 ns with balancing buffers,
region gate 0.37 ns, buffers 0.45 ns, fine gate 0.2 ns and leaf tree 0.5 ns.
The project's idle power check on the same database gave 10.87 mW idle
against 37.77 mW full load, 28.8% against 15%. Of the idle power, 7.4 mW is in
the tree's clock buffers, all ``sg13g2_buf_16``, of which 3.2 mW is in 164
balancing buffers on the always-running trunk. The tree is being rebuilt to
the plan's structure with smaller buffers, and the RTL's always-clocked
registers are being given enables. Both misses are in ``signoff/pending``.

Not checked in this run: hold at the bank inputs at the fast corner, and any
extracted timing.
