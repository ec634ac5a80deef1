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
