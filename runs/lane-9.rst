Lane with its slow register leaves split after the route
========================================================

Run ``lane-9`` took the mended lane through lane-7's flow to the route (the route reproduced
lane-7's router iterations exactly) and changed the repair stage (commit 78878ad): on the routed
lane's extracted wires, every register leaf whose clock pins read more than 40 ps of slew at SS was
split by location into parts of at most 20 um, as in lane-8, ahead of the edit session's timing
repair. The threshold follows lane-6's routed lane, where the leaf that sign-off later read at
79.4 ps at TT (lane-7) read 61.3 ps at TT and 67.8 ps at SS on the flow's extraction, so that 40 ps
at SS leaves room for sign-off's higher figure.

Thirteen leaves qualified, and 26 copies were placed with every other cell held in place. The edit
session then found nothing to repair, and the detailed route of the 38 changed nets started from a
fresh global route of every net, as the edit session requires for the resizer. That route did not
converge: after nine iterations and 45 minutes it still held 1,200 violations, spread over M2 to
M5 (shorts and end-of-line keep-outs), where lane-7's own route had reached 102. It was stopped.

::

   repair_before: setup WNS 5.7 ps, TNS 0.0 ps, 14994 cells, 19.2% SLVT
   repair_before: hold WNS 7.2 ps, TNS 0.0 ps
   repair_before: 13 register leaves over 40 ps of clock slew at SS
   repair: 13 register leaves over 40 ps of clock slew at SS split by 26 leaf copies
   repair: 39 cells new, resized or moved; wires of 38 of 14622 routed nets removed
   router violations, iterations 1 to 9: 6422 2866 2347 1850 1582 1353 1305 1255 1200

A trial of the same split on lane-6's route (20 leaves, 40 copies), opened with an incremental
global route on the existing guides as revision B's ECO does, fared no better: its router held
12,432, 5,651, 4,769 and 4,037 violations after its first four iterations, against lane-7's 893
after four, and it was stopped. Both ECO routes rebuild far more than the nets they change, and
the copies, placed in the pending sums' congested rows, make that rebuild harder than the first
route. The split therefore stays out of the flow (``flow/analysis/clock_leaves.tcl``), and the
lane is built on lane-7's flow again (lane-10).
