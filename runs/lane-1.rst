First routes of the hardened lane
=================================

Run ``lane-1`` took the lane (RTL of commit 65f7374, flow of commit 2de33b1 with its floorplan of
68.472 x 55.620 um) through ``make`` to its global-route stage, and then through the detailed
route with the stage script, outside ``make``. Placement, tree and global route met setup with
room to spare on placement estimates, and the route did not converge.

::

   synth: 12727 cells, 17.9% SLVT
   floorplan: 68.472 x 55.620 um, cells 1826.2 um2, bank 234.1 um2, 54.6% of the core at synthesis
   scan stitch: one segment of 2643 flops, 17258 um of SI wire
   place: setup WNS 119.1 ps, TNS 0.0 ps, 12895 cells, 17.6% SLVT
   cts: clock pin slew at TT at most 40.9 ps (u_bank.u_macro/rclk)
   cts: macro u_bank.u_macro, late 159.6 ps against 196.1 ps (lead 36.4), ... hold buffers on 0 inputs
   cts: insertion delay 216.9 ps late, 107.3 ps early, over 2643 registers
   global_route_before_repair: setup WNS -241.3 ps, TNS -7290.9 ps, 13702 cells, 16.8% SLVT
   global_route_setup_repair: setup WNS 7.4 ps, TNS 0.0 ps, 13738 cells, 16.8% SLVT
   global_route: setup WNS -110.4 ps, TNS -758.4 ps, 13738 cells, 16.8% SLVT
   global_route: hold WNS -35.0 ps, TNS -204.5 ps

Crashes
-------

The global-route stage crashed three times with signal 11 at or after its end: twice in
``write_db`` (in the technology's layers, then in the masters) and once, in the placement stage,
in the delay calculator at the start of ``repair_timing``. The same stage ran clean twice in
scratch copies, once with its timing reports left out and once on one thread. The reports
(``report_stage_timing``) now run on one thread, and the placement stage estimates parasitics
again between ``repair_design`` and ``repair_timing`` (commit 2de33b1). The global route that the
detailed route read is the scratch copy's without the reports, which change nothing in the
database.

Detailed route
--------------

The router's first iteration took 19 min 40 s on eight threads and left 15,756 violations; the
second had reached 10,846 at 70% after 21 minutes when it was stopped, since the lane's budget is
one hour for the whole route.

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    319      0    221      0     42      0
   EOL                  0    614      0    245      0    252      0    187      0      2
   Metal Spacing       60    440      0   1013      0    594      0    254      0     23
   Recheck              2   1082      0    835      0    342      0     92      0     16
   Short                0   1107     84    704     19    509     85    154      9     42
   eolKeepOut           0   3075      0    837      0   1396      0    792      0     18

The violations follow the global router's use of each layer:

.. list-table::
   :header-rows: 1

   * - layer
     - global-route use
     - violations after the first iteration
   * - M2
     - 61.6%
     - 6,318
   * - M3
     - 57.8%
     - 3,635
   * - M4
     - 47.6%
     - 3,382
   * - M5
     - 32.6%
     - 1,479
   * - M6
     - 29.4%
     - 101

A third of all violations are end-of-line keep-outs on M2, beside the cells' pins. Two changes
follow (commit after 2de33b1): the lane's layer adjustments become 0.50, 0.45, 0.30, 0.15 and 0.10
on M2 to M6, which in a global route of the same tree cut the M2 demand from 46,441 to 37,048
and the M3 demand from 70,225 to 57,139 track lengths and raised M5 and M6 to 45,895 and 31,866,
with no overflow; and every cell keeps one free site on its right, in global and detailed
placement, with routability-driven global placement. Not checked here: hold after the route,
sign-off of the lane, the views from a routed lane.
