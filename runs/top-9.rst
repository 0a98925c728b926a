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

::

   top-9: 49671 18994 18923 4337 2343 1456 993 786 729 488 352   (iterations 0 to 10, about 1 h)
   top-7: 61219 27108 25872 7232 3933 2731 1998 1653 1314 1071 717
   top-5: 46647 16245 16480 3318 0

Every iteration so far left fewer violations than top-7's and top-8's at the same point, by 40% at
iterations 3 and 4, but more than top-5's, which had converged at iteration 4. At iteration
10 it stood at 352 against top-7's 717, still falling, and was running when these records were
written; its end, the repair stage, the final stage and sign-off of this build are not yet known. Its stages up to global route are kept in the build
folder, where the flow of this commit reuses them by content.
