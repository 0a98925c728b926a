Top of the mended RTL: placement and tree, and overflow on global routes
========================================================================

Run ``top-10`` built the top from the RTL of commit 0e91cb5 (the mends of the charge path, the round
advance, ``west_ready`` and ``east_valid``; the lanes' mends are inside the lane) with ``make -j2
mcs`` from an empty build folder, on the flow of top-9 (commit 9820522) and against the views of
``lane-6``. Those views were replaced by ``lane-7``'s before this top could be routed, so the run
serves to judge the top's placement, tree and global routes on the new RTL.

::

   synth: 66455 cells, 14.3% SLVT                                      (top-9: 66520)
   place: setup WNS -36.2 ps, TNS -167.8 ps, 69360 cells, 14.4% SLVT    (top-9: -94.8 ps)
   cts: clock arrival spread over 4613 registers u_elig_arb.*: 33.7 ps late, 25.1 ps early
   cts: lanes -5.4 to +19.3 ps against the top's mean register arrival (372.5 ps)
   cts: setup WNS -21.8 ps, TNS -90.6 ps, 72761 cells, 14.0% SLVT       (top-9: -51.0 ps)
   cts: hold WNS 10.0 ps, TNS 0.0 ps

The worst path after the tree ends at the round robin's ``granted_last`` register of class 1,
inside the arbitration loop, 29 ps better than top-9's. The ``elig_arb`` spread after the tree is
33.7 ps against top-9's 64.6 ps on the same flow.

Global route
------------

The first global route stopped with overflow (GRT-0116)::

   M2              388360        222099           57.19%             2 /  1 / 95
   M3              593938        348503           58.68%             1 /  5 / 355
   M4              558620        293299           52.50%             1 /  0 / 62
   M5              454215        162288           35.73%             0 /  6 / 323
   M6              395095        144211           36.50%             5 /  0 / 23
   M7              305143         25434            8.34%             0 /  3 / 112
   Total          2695371       1195834           44.37%             9 / 15 / 970

top-9 had used 43.9% of the same resources with none over. Of the congestion report's 623 gcells,
620 lie at x < 40 um and y = 20 to 60 um, between the west head-state arrays' pins and the band,
on the arrays' read data, ``elig_arb``'s next-state flags and the register tree's leaves; the
others, and M7's, lie over the lanes. Two global routes of the tree-stage database with
``-allow_congestion`` judged the remedy:

.. list-table::
   :header-rows: 1

   * - adjustments M2 to M7
     - use
     - overflow
   * - 0.30, 0.25, 0.05, 0.25, 0.05, 0.25 (top-9)
     - 44.4%
     - 970
   * - 0.30, 0.20, 0.05, 0.20, 0.05, 0.25
     - 43.8%
     - 363
   * - 0.30, 0.20, 0.05, 0.20, 0.05, 0.15
     - 42.7%
     - 0

The flow takes the last set. The top has not yet been built again on it, nor against the views of
``lane-7``; its detailed route, repair, final stage and sign-off on the mended RTL are open.
