Top level against the lane's tree-stage views, through global route
===================================================================

Run ``top-4`` took the top (RTL of commit ce17f12) through ``make`` with the flows of commits
1f97f17 to 82be04f: placed, clocked and routed against the views of ``lane-4``'s tree stage
(``build/lane/views_cts``). Timing is the flow's own, at SS in ``func`` with the scan enable free.

First global route
------------------

With the tree's non-default rules taken off (commit 517fc51), the first global route of this
placement needed 50 extra iterations and ended with 298 overflows in 123 gcells, nine tenths of
them horizontal, in two patches of the band (x 80 to 120 um, y 40 to 100 um) and at the north-west
corner by the head-state arrays, with the layers at 39 to 61% use (GRT-0116). The global placement
became routability-driven, and M4 and M6 keep more of their tracks (adjustment 0.05 instead of
0.15), commit 8f49ef3.

Second placement
----------------

::

   global_place: setup WNS -2020.2 ps, TNS -1570546.3 ps, 66570 cells, 14.8% SLVT
   place: setup WNS -136.0 ps, TNS -4640.2 ps, 69748 cells, 14.8% SLVT
   cts: core_clk tree of 1112 ungated buffers
   cts: fab_clk tree of 71 ungated buffers
   cts: clock pin slew at TT at most 40.8 ps (u_head_uc1.u_macro/rclk)
   cts: clock arrival spread over 4613 registers u_elig_arb.*: 68.9 ps late, 45.0 ps early
   cts: lane g_lane[7].u_lane registers at 447.5 ps against the top's 420.8 ps (+26.7)
   cts: lane g_lane[1].u_lane registers at 376.1 ps against the top's 420.8 ps (-44.6)
   cts: setup WNS -63.7 ps, TNS -613.5 ps, 73126 cells, 14.4% SLVT
   cts: hold WNS 8.8 ps, TNS 0.0 ps

The routability-driven placement cost setup at placement: -136.0 ps against -56.9 ps in ``top-3``,
on a path from ``u_west_intake.port_valid_reg`` at the west edge through three wire buffers to
``u_elig_arb.eligible[575]_reg``, not on the arbitration loop. The tree stage's log was later
overwritten by a stopped rerun of the stage; the lines above are from the stage's output.

The eight lanes' registers land from -44.6 to +26.7 ps of the top's mean register arrival: the tap
search finds no tree net near the eastern lanes early enough, and of those within reach the
arrivals jump by tens of picoseconds.

Global route
------------

::

   global_route: non-default rules taken off 206 nets
   global_route_before_repair: setup WNS -187.8 ps, TNS -49094.5 ps
   global_route_setup_repair: setup WNS -81.1 ps, TNS -6115.0 ps
   global_route: setup WNS -102.8 ps, TNS -9698.5 ps
   global_route: hold WNS -59.8 ps, TNS -2624.7 ps
   Design area 42223 um^2 87% utilization.

No overflow after 9 extra iterations. The first try of this stage stopped in the legalization after
the electrical repair: a buffer on a net crossing a lane found no site within the legalizer's
default reach of 27 um in y (DPL-0036); the reach is now 60 um (commit 82be04f).

A study of the ``elig_arb`` spread on the first tree of this run (not in the flow): 4,613 registers,
3,900 of them within 30 ps, and 650 at the east end of the unit (x 160 to 180 um) on 88 leaf
buffers 25 to 40 ps late. Feeding each leaf buffer whose registers' mean was more than 8 ps off the
median from another tree net through a buffer of its own (232 of 520 leaves) made the spread worse,
130.0 ps, and was dropped.
