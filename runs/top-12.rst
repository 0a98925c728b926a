Top of the mended RTL with a wider channel beside the head-state arrays
=======================================================================

Run ``top-12`` built the mended top (RTL of 5751abc) against lane-10's views, in a worktree of
its own, on the flow of commit fcfe3c1 with one change: the west pair of lanes starts at
x = 17.136 um in place of 14.256 um (``lane_west``). The channel between the head-state arrays'
east pins and lanes 0 and 4 widens from 4.8 to 7.6 um, and the group table's column narrows from
22.06 to 19.18 um, which its 16.72 um table still fits. The committed setup differs from the run's
only by the comment on that line. top-11 had traced the overflow of the mended top to that
channel, through which most pins of ``u_head_uc0`` reach the band.

::

   synth: 66455 cells, 14.3% SLVT
   floorplan: lanes 68.472 x 55.620 um, centre band 44.28 um tall, group column 19.18 um wide
   place: setup WNS -26.8 ps, TNS -100.1 ps, 69556 cells, 14.0% SLVT      (top-10: -36.2 ps)
   cts: clock arrival spread over 4613 registers u_elig_arb.*: 20.1 ps late, 13.3 ps early
   cts: setup WNS -22.2 ps, TNS -83.7 ps, 72673 cells, 13.6% SLVT          (top-10: -21.8 ps)
   cts: hold WNS 10.0 ps, TNS 0.0 ps
   global_route_before_repair: setup WNS -42.3 ps, TNS -3841.6 ps         (top-11: -1418.0 ps)
   global_route_setup_repair: setup WNS -9.6 ps, TNS -10.8 ps
   global_route: setup WNS -9.6 ps, TNS -10.7 ps
   global_route: hold WNS 10.0 ps, TNS 0.0 ps

The global route left no overflow at 42.2% of the resources, on the current layer adjustments::

   M2 55.70%, M3 56.23%, M4 48.14%, M5 32.33%, M6 38.17%, M7 7.86%      overflow 0

It is the first global route of the mended top to pass its repair, and its setup before repair
(-42.3 ps) is the best of any top so far (top-9: -211.1 ps). The ``elig_arb`` spread after the
tree, 20.1 ps, is under DR-10's 25 ps for the first time on placement parasitics; it has still to
be measured on extracted wires.

Detailed route
--------------

The detailed route started at once on twelve threads, beside a CI run for its first hour. After
2 h 9 min it had not ended: the router's violations fell as top-9's did and then held at two
metal-spacing violations (one on M2, one on M3) for ten iterations, at a peak of 23.0 GB::

   42206 14529 13083 2324 1234 771 623 490 446 411 351 270 210 123 123 123 123 122 117 53
   49 25 21 21 19 19 19 7 6 6 5 5 2 2 2 2 2 2 2 2 2 2

top-9 had converged to 0 in its 39th iteration from a similar tail (15 for six iterations, then
6, 4, 3 and 1). That route ended with the session that ran it.

The route was run again from the same global-route database on twelve threads, capped at 33
iterations, and repeated the counts above iteration for iteration, ending with the same two
violations (2 h 0 min, on a machine shared with two lane routes). Both lie at lane 0's west edge
(x = 17.1 to 17.6 um): an M2 wire 13 nm from the lane's obstruction, and an M3 wire beside a VSS
strap. A round that took the wires off the two nets and routed again in a new session went to 114,
26, 3 and 2 violations in four iterations and held 2 for four more, so such rounds do not clear
these two.

Its repair stage (threshold-voltage swaps only, as the top's repair runs) read, on extracted wires::

   repair_before: setup WNS -112.9 ps, TNS -23857.0 ps, 73230 cells, 13.7% SLVT
   repair_before: hold WNS -3.7 ps, TNS -15.7 ps
   repair swap: 1233 swaps
   repair swap hold pass 3, 0 cells slower: setup WNS -69.9 ps, TNS -8100.8 ps, hold WNS -3.2 ps

The step from global routes to extracted wires is therefore 103 ps, as in top-9 (110 ps), against
the 20 ps margin that the repair on global routes had aimed for. The worst path runs from a class's
``granted_last`` register through a chain of BUFx2 fanout buffers, each loaded with 31 to 41 fF, to
the unicast head-state array's address. This run was not taken further: the RTL of the next
layout changes the lanes and the arbiter.
