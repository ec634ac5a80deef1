Trial route
===========

To learn whether the floorplan routes before committing to it, an earlier
trial-tree database (RTL and tree of about 17:35, not committed; flow of
``0ca424e``) was taken through the stock ORFS global route, detailed route
and fill on 6 threads, outside the project's flow.

Global route had no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          337598        135612           40.17%             0 /  0 /  0
    Metal3          405692        198409           48.91%             0 /  0 /  0
    Metal4          338232         29849            8.83%             0 /  0 /  0
    Metal5          399995         49829           12.46%             0 /  0 /  0
    Total          1481517        413699           27.92%             0 /  0 /  0

Detailed routing converged to no violation, then 23 antenna violations were
repaired with diodes and a second routing pass, also clean. Global route,
repair, detailed route and fill took 51 minutes in all.

Timing at global route was far worse than at the tree. The first endpoint of
the repair was the enable of the output region's clock gate, -2.37 ns, and
repair left -1.25 ns on ``output_stage.link_esum``. A region gate's clock
arrives about 1 ns before its registers' clocks, so the logic ahead of a
region gate's enable has that much less time. The output stage of that RTL
was since restructured. Region gate enables must come straight from
registers.

What the run decided: the floorplan routes with room to spare on Metal4 and
Metal5, detailed routing converges, and setup must be judged again at global
route, where it is worse than after the tree.

Sign-off groups on the trial route
----------------------------------

``signoff run --only timing,layout`` on the trial route (in a separate build
folder, not the project's flow) showed the faults that the project's
flow must now handle. It passed placement, grid, antenna, routing (no router
violation, no open or short), macros, power, parasitics, corners, clocks,
constrained, exceptions, sdc and ir, and failed these::

    fail setup/func/slow_1p08V_125C: -3.201 ns (at least 0), compact.drop_count[2]$_DFF_PN0_/Q to output_stage.output_gate.gate/GATE
    fail hold/func/slow_1p08V_125C: -0.22149 ns (at least 0), background.request_address[6]$_DFFE_PN0P_/Q to background.bank.memory/A_ADDR[6]
    fail hold/func/fast_1p32V_m40C: -0.12784 ns (at least 0), ... 20 of 13551 endpoints miss
    fail capacitance/func/slow_1p08V_125C: 25 pins over; worst lanes[2].calibration.bank.memory/A_DOUT[14] 103.3 fF (at most 64)
    fail slew/func/slow_1p08V_125C: 18 pins over; worst _77914_/B 3.269 ns (at most 2.507)
    fail port_buffers: 12 ports meet logic with no buffer or pad between: scan_in[1], scan_in[2], ...

The causes, each now handled elsewhere: the region gate's enable path (the
clock at a region gate arrives early, so its enable must come from a register
with little logic); bank input hold repaired at the fast corner only, where
the slow corner needs more (design review DR-7); read registers that were not
yet held at their banks, so ``A_DOUT`` drove long wires; and scan inputs that
the chain stitching connects after the flow has buffered the ports. The power
check counted the whole workload run, bank loading included, which is why it
read 10.7 mW; the full-load window is now set to the stream of frames.

The same trial layout, streamed with the flow's KLayout settings, passed the
kit's DRC deck (main rules, density not checked, 22 minutes on 10 threads)
and LVS (the SRAMs as the kit's black boxes) in ``signoff run --only decks``.
