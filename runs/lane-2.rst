Lane placement with a free site beside each cell
================================================

Run ``lane-2`` took the lane through ``make`` with the changes that ``lane-1`` called for: one free
site to the right of every cell in global and detailed placement, routability-driven global
placement, and layer adjustments of 0.50, 0.45, 0.30, 0.15 and 0.10 on M2 to M6 (flow of commit
f526a31, before the fanout limit).

::

   global_place: setup WNS 107.7 ps, TNS 0.0 ps, 12757 cells, 17.8% SLVT
   place: setup WNS 57.2 ps, TNS 0.0 ps, 12896 cells, 17.6% SLVT
   global_route_before_repair: setup WNS -59.4 ps, TNS -512.8 ps, 13698 cells, 16.8% SLVT

Setup on global-route parasitics before repair improved from -241.3 ps (``lane-1``) to -59.4 ps,
but the global route itself needed 42 extra iterations to clear its overflow where ``lane-1``'s
needed four, and took 13 min 29 s. The electrical repair that follows reroutes incrementally and
had not finished its first pass after 40 minutes, so the run was stopped. Two global routes of the
tree of the later flow (the same placement settings, the fanout limit added), with adjustments of
0.50, 0.45, 0.30 and 0.40, 0.35, 0.25 on M2 to M4, both started with overflow and needed more than
20 and 40 extra iterations.

The free site beside every cell raises the local density by about a tenth and the global router
runs out of room where the unpadded placement of ``lane-1`` had it. The padding was taken out;
the cells are spread by a density target of 0.62, close to the lane's own, and by routability-driven
placement, with adjustments of 0.45, 0.40, 0.25, 0.15 and 0.10 (``lane-3``). Nothing of this run
was routed in detail.
