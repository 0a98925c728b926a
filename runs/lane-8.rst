Lane with every wide register leaf split at the tree stage
==========================================================

Run ``lane-8`` rebuilt the mended lane (RTL of 445981b) on lane-7's flow with one change at the
tree stage: after the tree builder, every register leaf whose flops span more than 20 um
(half-perimeter) was cut at the median of its longer side until each part fitted, and each part
but the one nearest the leaf buffer got a copy of that buffer on the same input net. The tree
builder's 20 um cluster limit does not reach the subtrees below the clock gates, where a pending
sum's leaf takes six flops that lie by bit across 29 um of the lane.

The split reached 258 leaves with 371 copies (BUFx12, 87 um2, 2.3% of the core). Timing after the
tree was unchanged, but the copies and the legalization around them moved the placement enough
that the global route's timing fell apart after its last incremental reroute, and the detailed
route converged far more slowly than lane-7's. The run was stopped after eight router iterations.

::

   cts: 258 register leaves wider than 20 um split by 371 leaf copies
   cts: setup WNS 17.9 ps, TNS 0.0 ps, 15212 cells, 17.8% SLVT
   cts: insertion delay 226.1 ps late, 111.6 ps early, over 2854 registers
   global_route_before_repair: setup WNS -28.5 ps, TNS -91.0 ps
   global_route_setup_repair: setup WNS 73.0 ps, TNS 0.0 ps
   global_route: setup WNS -158.4 ps, TNS -6623.4 ps
   global_route: hold WNS -48.0 ps, TNS -306.1 ps

.. list-table::
   :header-rows: 1

   * - figure
     - lane-7
     - lane-8
   * - cells after the tree
     - 14,844
     - 15,212
   * - setup at global route, final
     - +52.6 ps
     - -158.4 ps
   * - hold at global route
     - +10.0 ps
     - -48.0 ps
   * - router violations, iterations 1 to 8
     - 12,328, 5,779, 5,396, 893, 397, 181, 144, 101
     - 15,713, 8,519, 7,794, 2,959, 1,925, 1,347, 1,166, 957

The final setup miss runs from ``credit_staged_select[4]_reg`` through a BUFx2 with a fanout of
ten and 57 fF, at 329 ps of slew, into ``u_credit_pending.write_data[7]_reg``. The hold miss is a
scan shift path inside ``g_word[17]``, where one leaf copy read 125 ps of delay at FF on the
global-route parasitics against 21 ps for its sibling. Neither was analysed further, because the
split reaches far more leaves than are slow once routed: on lane-6's extracted wires only 20 leaves
read over 40 ps at SS. The split was moved to the repair stage, where it takes only those
(lane-9).
