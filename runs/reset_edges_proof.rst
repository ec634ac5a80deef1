Reset edges proof
=================

The Interface document (Resets) gives the ``clk`` edge at which a core reset
acts, counted from the fall of ``rst_n``, for both ``aclk`` phases and for a
synchronizer that resolves late. The bench checks the nominal edges
(``test=reset_core`` at both phases) but has no metastability model, so the
late edges were unchecked (DR-24). The proof below checks every stated edge
of the reset start, nominal and late, and the end of a core reset.

Harness
-------

``formal/reset_edges_harness.sv`` instantiates the RTL's ``clf_reset``,
``clf_regs``, ``clf_memctl`` and ``clf_axi`` with ``test_mode`` at 0, joined
as in ``clf``. The banks' read data is free.
``formal/clf_sync_late.v`` stands in for ``clf_sync``. At the first edge
after its input has changed, its first stage may keep the old value for
that edge, so every synchronizer output may come one edge late. ``clk`` and
``aclk`` come from one counter, ``aclk`` at half the rate and rising with
every other ``clk`` edge, so a fall of ``rst_n`` meets both phases. The pins
change only between ``clk`` edges and stay low for at least their minimum
of 4 cycles. The AXI master's signals, ``scan_en`` and the rest of the
core's inputs to ``clf_regs`` are free at every step. SymbiYosys runs with ``multiclock on``.

A case is judged only from a settled state: the core has been released
once, and at the fall of ``rst_n`` both link state machines are in run (AXI
side running) or the AXI side is held in reset by ``aresetn``.

.. list-table::
   :header-rows: 1

   * - claim (Interface document, Resets)
     - checked as
   * - the core's synchronizer raises its link reset after the second edge,
       the third when late
     - its output falls at edge 2 or 3
   * - AXI side running, ``aclk`` rising with the first edge: readies fall at
       the third edge and the core reset acts at the fourth (fifth and sixth
       when late)
     - readies are 0 from edge 3 (5), and ``core_rst_n`` falls at exactly
       edge 4 (6)
   * - ``aclk`` rising with the second edge: readies at the fourth, core
       reset at the fifth, late or not
     - readies are 0 from edge 4, ``core_rst_n`` falls at exactly edge 5
   * - AXI side in reset: the core reset acts at the third edge (the fourth
       when late)
     - ``core_rst_n`` falls at exactly the edge after the synchronizer's
   * - the AXI port takes no transfer once the core is in reset
     - every ready is 0 whenever ``core_rst_n`` is 0
   * - the core reset ends at the second edge after its synchronizer
       releases, the fourth after ``rst_n`` rises (the fifth when late)
     - with ``aresetn`` high, the synchronizer releases at edge 2 or 3 and
       ``core_rst_n`` rises exactly two edges later
   * - when ``aresetn`` is released later, the core reset ends at the first
       ``clk`` edge after the third ``aclk`` edge after ``aresetn`` rises
       (the fourth when late)
     - with ``rst_n`` high and its synchronizer released, the AXI
       synchronizer releases at ``aclk`` edge 2 or 3 and ``core_rst_n``
       rises at the ``clk`` edge after the next ``aclk`` edge
   * - the readies rise within 8 ``aclk`` cycles after both pins are high
       (9 when late)
     - after a reset that included ``aresetn``, with no valid offered, all
       three readies are 1 from ``aclk`` edge 9 on
   * - on an AXI reset the readies fall at the second ``aclk`` edge (the
       third when late)
     - the AXI synchronizer falls at ``aclk`` edge 2 or 3 and the readies
       are 0 from that edge

Results
-------

Run by ``make formal-resets`` (also a CI step) on the RTL of commit
``7fe1541``:

- task ``edges`` (abc pdr): PASS, every claim above proved for all input
  sequences, in under a minute.
- task ``cases`` (smtbmc yices): each case is reached, so no claim holds
  vacuously. Phase one nominal and late, phase two nominal and late, the
  AXI side in reset nominal and late, a late release, a later ``aresetn``
  nominal and late, and readies rising at ``aclk`` edge 6 were reached in
  43, 47, 43, 43, 39, 41, 31, 27, 31 and 37 steps.

The readies' bound is loose. Temporary copies of the harness with the
bound at 8, 7 and 6 edges also passed, and at 5 failed, so after a reset
that included ``aresetn`` the readies are high by the sixth ``aclk`` edge,
late or not. A reset of ``rst_n`` alone was not bounded, because a request
still waiting for its response keeps a ready low. The first harness left
the banks' acknowledge free and failed this bound on a bank access that
never ended; ``clf_memctl`` was then added.

The check was seen to fail on bad inputs, each from a temporary copy:

- ``clf_regs`` entering the core reset from the held link state without
  waiting for the AXI side, as before Release 1.3: ``no transfer while the
  core is in reset`` failed at step 7.
- The core reset taken one edge later through an added flop: the same
  claim failed at step 33.
- The harness expecting the core reset one edge later than the Interface
  document says, the end of the core reset one edge earlier, and the end
  after a later ``aresetn`` one ``aclk`` edge later: each failed (steps 43,
  31 and 27).

Not covered
-----------

- The readies' rise after a reset of ``rst_n`` alone.
- A pin that changes at a ``clk`` edge is modelled only through the late
  first stage, not as a value that is still unresolved at the second stage.
- ``test_mode`` at 1.
