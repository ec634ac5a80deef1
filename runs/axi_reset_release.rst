AXI reset release proof
=======================

``aresetn`` clears ``s_axi_bvalid``, ``s_axi_rvalid``, ``s_axi_bresp``,
``s_axi_rresp`` and ``s_axi_rdata`` directly, as AXI requires, while the rest
of ``clf_axi`` is reset through the two-flop synchronizer of ``clf_reset``
(Cluster classifier specification, Clocks and resets). Sign-off's crossing
check lists these flops under a crossing of scheme ``other`` with the reason
that their next value stays 0 until the synchronized reset releases, so that
the release of ``aresetn`` cannot change them; sign-off does not check that
reason. The proof below checks it on the RTL.

Claim
-----

While the synchronized AXI reset (``axi_rst_sync_n``) is low, the five
response outputs are 0. The first ``aclk`` edge after ``aresetn`` rises comes
before the synchronizer can release, so the value those flops take at that
edge is 0 whether they see ``aresetn`` as released there or not, and a
release close to the edge cannot leave them metastable.

Harness
-------

``formal/axi_reset_harness.sv`` instantiates the RTL's ``clf_axi`` and
``clf_reset`` (``test_mode`` at 0) and the clock gate's model. Every other
input is free at every solver step: ``aclk`` toggles at any step, and
``scan_en``, the AXI master's signals and the core's answers
(``ack_toggle``, ``ack_error``, ``ack_rdata``, ``core_link_reset``,
``core_link_cleared``) take any value. The register state starts arbitrary
with ``aresetn`` low. Once ``aresetn`` has fallen it may rise only after
``MIN_LOW`` rising ``aclk`` edges at which it was low. The Interface document
(Resets) gives a minimum of 4 ``aclk`` cycles. SymbiYosys runs with
``multiclock on``, so an asynchronous reset acts within a step and a flop
takes its input at a rising edge of its own gated clock. A fall of
``aresetn`` in the same step as a rising ``aclk`` edge counts as an edge at
which it was low, while the synchronizer's first stage may still take the
old value there: this stands for the synchronizer missing a fall that is
too close to the edge. A first stage that resolves late at a later edge is
not modelled.

Tasks of ``formal/axi_reset.sby`` (``make formal-resets``, also a CI
step):

.. list-table::
   :header-rows: 1

   * - task
     - setting
     - result
   * - ``release``
     - ``MIN_LOW`` = 4, prove (abc pdr)
     - PASS: proved for every input sequence
   * - ``short_pulse``
     - ``MIN_LOW`` = 1, prove, expected to fail
     - FAIL as expected at step 3: ``aresetn`` rises after one edge, which
       only the synchronizer's first stage has taken. At the next edge the
       core answers a write in flight, so ``s_axi_bvalid`` rises at the
       edge at which the synchronized reset falls
   * - ``answers``
     - ``MIN_LOW`` = 4, cover (smtbmc yices, depth 80)
     - reached at step 43: a reset that falls with a response pending ends,
       and the port raises ``s_axi_bvalid`` again

The run on commit ``31ad078``'s RTL took about two seconds for all three
tasks. The same claim with ``MIN_LOW`` = 2 and 3, run once from temporary
copies of the ``.sby`` file, failed at 2 and passed at 3. At 2 the fall of
``aresetn`` came at an ``aclk`` edge that the synchronizer did not take, so
it took only one edge of the pulse. The interface's minimum of 4 leaves one
more edge than the proof needs.

The check was seen to fail on a bad input. In a copy of ``clf_axi.v`` whose
``aw_taken``, ``w_taken`` and ``ar_taken`` keep their value through the
synchronized reset, task ``release`` failed at step 9: a complete write
left from before the reset is answered SLVERR while the synchronized reset
is low.

What it does not cover
----------------------

- A pulse shorter than the minimum is outside the interface. The proof
  shows what it does at the response flops, but not the busy channel that
  DR-26 describes.
- Timing of the release is still sign-off's: the recovery and removal
  checks of these flops at ``aresetn``.
- ``test_mode`` at 1, where ``aresetn`` also bypasses the synchronizer and
  the tester changes it only with the clocks stopped.
