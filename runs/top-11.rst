Top of the mended RTL: two global routes on the new layer adjustments
=====================================================================

Run ``top-11`` rebuilt top-10 (RTL of commit 5751abc, lane-6's views) in a worktree of its own,
on the flow of commit 52fe1b4 with two changes: the route setup margin at 100 ps, after top-9's
110 ps step from global routes to extracted wires, and top-10's new layer adjustments (M2 to M7
at 0.30, 0.20, 0.05, 0.20, 0.05, 0.15). Synthesis, placement and the tree came out as top-10's.
Both global routes failed, and neither change has been committed.

First global route
------------------

The first global route left no overflow at 42.7% of the resources (M2 58.3%, M3 56.0%, M4 50.7%,
M5 33.0%, M6 37.5%, M7 8.1%), but the timing on its parasitics fell apart, and the electrical
repair that followed stopped in the incremental reroute::

   global_route_before_repair: setup WNS -1418.0 ps, TNS -500653.2 ps   (top-9: -211.1 ps)
   [ERROR GRT-0232] Routing congestion too high.

The worst path runs from ``class_round[40]_reg`` into ``u_elig_arb.eligible[84]_reg``. One BUFx2
on it drives ten pins and 98.6 fF, and its far sink sees 2,107 ps of slew after 708 ps of wire.
The congestion report places the first pass's overflowing gcells at the west edge, over the lower
unicast array ``u_head_uc0`` (x 0 to 3 um, y 53 to 57 um), on the arrays' read data, ``elig_arb``'s
base flags, a grant and a register-tree leaf. The adjustments that clear the first pass leave the
router so little on M3, M5 and M7 beside the arrays that long nets detour, and the repair's buffers
then overflow the same place.

Second global route
-------------------

The second run added soft placement blockages over the two 2.5 um channels between the head-state
arrays, read as the hot spot from the report's coordinates. top-9's placement held 19 and 12 cells
in them. The reading was wrong: the channels lie at y 62.3 to 64.9 and 92.9 to 95.4 um, and the
overflow lies over and beside ``u_head_uc0`` below them. The blockages moved the placement for the
worse (-73.0 ps after placement, -56.4 ps after the tree) and the first global route overflowed
again::

   M2 36, M3 165, M4 41, M5 198, M6 11, M7 124        total 575 (top-10: 970)

Of the report's 368 gcells, 343 lie at x < 20 um and y = 20 to 60 um, around ``u_head_uc0``
(x 1.1 to 9.5 um, y 28.7 to 62.3 um) and the 4.8 um channel between its pins on its east edge and
lane 4 (x 14.3 um), through which most of the array's pins must reach the band above y 56.7 um.

What is open
------------

The overflow comes from the floorplan: ``u_head_uc0`` stands mostly in the south row beside lane
4, so its nets run north along a narrow channel to the band. The layer adjustments only move the
congestion. A floorplan in which the unicast arrays' pins reach the band without that channel, or
a wider channel, is the next attempt; neither has been tried. The mended top has no detailed
route yet.
