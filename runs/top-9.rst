Top with the core's M5 straps back at 5.4 um
============================================

Run ``top-9`` rebuilt the top from top-7's scan database (the same synthesis, floorplan and scan
swap) on the flow of commit 9820522: top-8's isolated clock taps, and a power grid whose M5 straps
stand at 5.4 um over the cells again, as in top-5, with macro grids of their own that lay M5 at
2.7 um over the three head-state arrays at the west edge (top-5's worst drop sat at ``u_head_mc``).
The group table keeps the core's straps: with a grid of its own, pdngen placed none of 55 of its
M4-M5 vias (PDN-0110). The grid reports every shape of VDD and VSS connected; 25 PDN-0110 warnings
remain (top-8: 11), at the west arrays' halo edges between M5 and M6 and between M6 and M7.

Placement, tree and global route
--------------------------------

::

   place: setup WNS -94.8 ps, TNS -965.1 ps, 69727 cells, 14.8% SLVT      (top-7: -119.8 ps)
   cts: clock arrival spread over 4613 registers u_elig_arb.*: 64.6 ps late, 40.4 ps early
   cts: lanes -9.0 to +18.1 ps against the top's mean register arrival (386.0 ps)
   cts: SRAM leads 27.6 to 55.3 ps (planned 40 ps)
   cts: setup WNS -51.0 ps, TNS -230.1 ps, 73081 cells, 14.4% SLVT       (top-7: -118.4 ps)
   cts: hold WNS 10.0 ps, TNS 0.0 ps
   global_route_before_repair: setup WNS -211.1 ps, TNS -67778.4 ps      (top-7: -117,737 ps)
   global_route_setup_repair: setup WNS -95.0 ps, TNS -6967.9 ps
   global_route: setup WNS -95.4 ps, TNS -7238.3 ps
   global_route: hold WNS 8.3 ps, TNS 0.0 ps (546 hold buffers)
   Design area 42320 um^2 87% utilization.

Half the straps left the placer more room: placement and the tree read 25 and 67 ps better than
top-7's, and the total negative slack on global routes before repair fell by 42%. The worst setup
on global routes is as before (-95.4 ps, top-7 -103.1 ps). The ``elig_arb`` spread after the tree
is 64.6 ps, against top-8's 48.3 ps on top-7's placement; it was not read on global routes.

Detailed route
--------------

The build folder of this run did not survive the session. The flow of commit 2014ded (the same
scripts as 9820522, RTL 2014ded) was therefore run again on another machine from an empty folder,
with twelve router threads as before. Every stage repeated its figures exactly, and the router's
counts repeated top-9's to iteration 10 and then went on to zero::

   top-9: 49671 18994 18923 4337 2343 1456 993 786 729 488 352 150 120 91 74 61 60 60 41 37 17
          15 15 15 15 15 15 6 6 4 4 3 3 3 3 1 1 1 1 0
   top-7: 61219 27108 25872 7232 3933 2731 1998 1653 1314 1071 717 ... 227 (stopped)
   top-5: 46647 16245 16480 3318 0
   route: 0 DRC violations        1 h 58 min 15 s on twelve threads, 23.5 GB peak

The route ended with no violation in one router call, in its 39th iteration. The last 15
violations (M3 spacing and M2 and M3 shorts) stood for six iterations before the router cleared
them.

Repair, final stage and sign-off
--------------------------------

::

   repair_before: setup WNS -205.2 ps, TNS -68912.8 ps, 74323 cells, 14.5% SLVT
   repair_before: hold WNS -0.2 ps, TNS -0.3 ps
   repair swap: 1859 swaps, setup TNS -24575.7 ps, hold WNS -7.5 ps
   final: build/mcs/final.gds, 153.9 MB

The step from global routes to extracted wires is 110 ps at the worst path (-95.4 to -205.2 ps),
against 130 ps on top-5, so the flow's route setup margin of 20 ps covers a fifth of it. The
threshold-voltage swaps cut the total by 64% and left the worst path as it was.

``signoff run signoff/mcs.toml`` on this build gave SIGNOFF FAIL, 24 checks passed:

.. list-table::
   :header-rows: 1

   * - check
     - top-9
     - top-5
   * - setup at SS
     - -205.2 ps, 714 of 22,730 endpoints, worst from the round robin's ``granted_last`` to
       ``multicast_request``
     - -235.6 ps
   * - hold at FF
     - -7.5 ps, one endpoint inside ``elig_arb`` (after the swaps)
     - -83.0 ps on 259 endpoints
   * - slew at SS
     - 128 pins over 320 ps, worst 446.6 ps
     - 1,092 pins
   * - clock slew at TT
     - 65.6 ps on one pin against 60
     - 25.4 ps
   * - port-register skew
     - passes
     - 70.7 ps against 55.6
   * - static drop
     - 0.99% on VDD and 1.00% on VSS, against 1.2%
     - 1.42% and 1.30%
   * - DRC, LVS, routing, gate simulation, equivalence, crossings
     - pass
     - pass

The drop check also failed on its pending row, since nothing fails under it any more: the grid of
this flow (5.4 um M5 straps over the cells, 2.7 um in macro grids over the west arrays) meets the
top's share, and the row is removed. This build is of the RTL before the mends of commit 445981b,
so its figures judge the flow; the mended top is top-10.
