Revision B: the dead-crystal mask as an ECO
===========================================

``flow/eco_revb.tcl`` (``make revb``) took revision A's routed database of
the second full pass and added the mask of ``eco/rtl.patch``, with 4 threads
in about 20 minutes for the ECO, its report and the GDS. Revision B's RTL was
synthesized only for the equivalence check.

.. image:: clf_revb_eco.png
   :width: 600

The picture marks the 39 added cells (red) against the banks. Each lane's
window flag sits in the clustering logic, between 177 and 1706 um from the
bit 31 pin of its bank, which is at the east end of the strip.

What the ECO did
----------------

For each lane, the script finds the window flag by name and the bank's
bit 31 read register from the ``A_DOUT[31]`` pin, then adds the flop
``dead_4`` on the window flag's clock leaf, with its reset and scan enable
from the window flag's nets, and an ``sg13g2_nor2b_1`` that takes over every
functional load of the window flag. The flop joins the scan chain right after
the window flag. New cells go into the nearest gap of fillers wide enough for
them, and every start cell is locked while the legalizer runs::

    [INFO FLW-0974] lane 4: lanes\[4\].calibration.dead_4$_DFF_PN0_ on clock_342_clock (3 loads), mask gate before 1 loads
    [INFO FLW-0980] lane 4: spare bit over 1706 um with 6 repeaters
    [INFO FLW-0976] ECO: 39 cells added, 0 start cells moved, 79 nets reconnected and routed again, 100 fillers removed and 48 placed
    [INFO FLW-0975] extracted: worst setup slack through the new cells 4.619 ns
    [INFO FLW-0975] extracted: worst hold slack through the new cells 0.107 ns

A first build joined each flop's D pin to the read register's output net
directly. The long branch broke the 0.4 ns slew limit on five lanes (up to
1.29 ns), so the spare bit now travels through ``sg13g2_buf_4`` repeaters at
most 300 um apart, 23 in all. A second build extracted parasitics before
writing the database. The extraction dropped the router's minimum-area
patches, so sign-off found 9,686 routing violations, and the script now
writes the database first.

The clock leaves that the new flops joined had 2 to 4 loads before, so no
leaf reached the fanout limit, and no hold or setup repair was needed.

Sign-off
--------

``signoff run signoff/clf_revb.toml`` on this database passed every check
but record (no row for ``clf_revb`` in ``runs/signoff.csv`` yet)::

    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 8 changes
    PASS  equiv        6 of 6 items passed
    PASS  slack        39 of 39 items passed
    SIGNOFF FAIL clf_revb (not signed off): 30 passed; failed: record

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - cells added, moved, removed
     -
     - 39, 0, 0
   * - setup slack, slow
     - +0.160 ns
     - +0.163 ns
   * - hold slack, worst corner
     - +0.023 ns
     - +0.023 ns
   * - clock insertion, slow
     - 2.470 ns
     - 2.468 ns
   * - scan chains
     - 831 to 832 flops
     - 831 to 834 flops
   * - idle over full load
     - 13.57%
     - 14.54% with the light workload, 13.61% with the new one
   * - DRC, LVS, antennas
     - clean
     - clean

The idle figure rose because the revision B workload set the spare bit in
about half of the calibration words, so half of the crystals were dead and
the full load was light (29.96 mW against 32.1 mW). The workload of the
revision B bench now sets it in about one word in 16.

Recorded sign-off and clean rebuild
-----------------------------------

With that bench, a sign-off run with ``--record`` passed every check and
wrote revision B's figures to ``runs/signoff.csv``. Its full-load power was
32.0 mW. A fresh clone then ran ``make signoff`` for both revisions (the
clone named in the second pass's record). It rebuilt revision B's synthesis
and ECO with the same DEF and netlist as before and gave::

    SIGNOFF PASS clf_revb: 31 passed; not applicable: rebuilt, levels, faults

Every own check of revision B passed in that run. The scan shift ran through
chains of 832, 834, 831, 832, 831, 831, 833 and 834 flops, and clock insertion
was 2.468 ns. Idle power was 4.22 mW against 31.01 mW of full-load cell
power, which is 13.61%. Utilization is judged on revision A's placed
database, which revision B shares, at 53.73%. A run with ``--release`` on
the same database also gave SIGNOFF PASS.

Not checked
-----------

The ECO's fallback for a full clock leaf (the nearest leaf of the same gate
with room) was not exercised, because every window flag's leaf had room.
The own checks of both revisions write their logs to the same folders under
``build/checks``, so the second revision's logs replace the first's.
