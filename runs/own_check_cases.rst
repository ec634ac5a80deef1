Own checks on bad inputs
========================

Each of the project's own checks was run once on an input built to fail it,
by ``make check-cases`` on commit ``0ccda8c`` (4 s). A case passes only when
the check exits non-zero, ends on FAIL and prints the line that names its
reason, so that a check which cannot run does not count as a catch. All six
failed as expected.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - the check's line
   * - clock insertion (``scripts/clock_insertion.sh``)
     - two flops behind a long chain of clock buffers
     - ``clk func slow sinks 2 insertion 3.386 to 3.386 ns`` (over the 2.7 ns limit)
   * - idle power (``scripts/idle_power.sh``)
     - power reports of a design without clock gates
     - ``idle 11.7060 mW (cells and macros) over full-load cells 24.0060 mW: 48.76 %, limit 15 %``
   * - scan shift (``scripts/scan_shift.sh``)
     - a netlist whose chain 3 skips one of its flops
     - ``3  4  3`` (chain 3 reported with 4 flops, 3 measured)
   * - TopMetal2 spacing (``scripts/tm2_spacing.py``)
     - two wide TopMetal2 lines 4.5 um apart over 100 um
     - ``TM2.bR violations 1``, ``at 6.000 0.000 10.500 100.000 space 4.500 um``
   * - utilization (``scripts/utilization.tcl``)
     - a placement of 50 cells in a 3810 um2 core
     - ``utilization 83.33 %``, ``limits 45 to 55 %``
   * - four-state reset (``scripts/xcheck.sh``)
     - a netlist in which one control register has no reset
     - ``clf_unreset: unknown control output samples 552``
   * - GDS antenna rules (``scripts/antenna_gds.sh``)
     - a gate under Metal1 of 369 times its area, whose diode meets it only
       through Metal2
     - ``Ant.b_Metal1 markers 1`` (ratio 369)
   * - bank enables (``scripts/bank_check.sh``)
     - a copy of the RTL in which every lane holds its bank's ``A_REN`` high
     - ``bank 0 enabled with A_REN 1 and A_WEN 1`` (546 violations in the
       bank run)

The bank enable case was added later, and its row comes from ``make
check-cases`` on the working tree after commit ``1e48f6d``, in which all seven
cases failed as expected in 25 s. Its patch is applied to a copy of ``rtl/``
under ``build/checks/cases``, and its design description runs the bank run
alone.

The GDS antenna case was added with that check. ``make check-cases`` on
commit ``602f33e`` failed all eleven cases as expected in 17 s. It also
runs the check on the same gate with its Metal1 joined to the diode, which
must pass and did; the kit's own deck, run once on the first layout, gives no marker
(runs, Antenna diodes beside the macros).

The cases and their generators are in ``tests/cases/``. CI runs them at every
landing.
