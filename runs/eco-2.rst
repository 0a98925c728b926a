Revision B on the routed levels
===============================

Run ``eco-2`` applied revision B's two ECO scripts (``make lane-eco mcs-eco``, flows of commits
d2f848c to 3dd68a0) to the repair-stage databases of ``lane-5`` and ``top-5``, and ran sign-off on
the lane part (``signoff/lane_eco.toml``). It is the first ECO on detail-routed databases at both
levels; ``eco-1`` ran the top part on a global route only.

Router stops
------------

The lane ECO's first runs failed in its detailed route, in two ways:

- Under jemalloc the router stopped as it read the edited database (``basic_string: construction
  from null is not valid``). Under glibc the same edits reached the route, so the ECO sessions now
  run under glibc.
- The router then stopped with DRT-1231 on ``u_credit_pending.g_word[58].amount[14]_reg/D``, a flop
  at (43.6, 12.4) um that no edit touched, 30 um from the ECO's whitespace. A neighbour rule that
  removed the wires of every cell within 1 um of a change (69 cells, 157 nets) did not reach it. With
  the wires of that pin's net (``net330``) removed, a new route in the same session ended at 40
  violations beside the edits, and three more router calls in that session left them at 40. The
  saved database routed to none in a new session.

The detailed route after an edit now runs in sessions of its own (``flow/lib/repair_route.tcl``).
A session that stops on DRT-1231 removes the wires of the named pins' nets, writes the database
back and exits, and the next session starts from it, three at most. The top's ECO met the same stop
on ``u_elig_arb.deficit_now[348]_reg/SI`` and routed clean in its second session.

Results
-------

::

   revision_b: 8 cells added, 4 removed, 0 moved, 0 resized, 1 flops added     lane
   route: 0 DRC violations                                                  lane, 6 min 6 s in all
   revision_b: setup WNS 33.8 ps, TNS 0.0 ps, 14310 cells, 16.2% SLVT
   revision_b: hold WNS 6.3 ps, TNS 0.0 ps
   revision_b: 7 cells added, 8 removed, 0 moved, 0 resized, 1 flops added     top
   route: 0 DRC violations                                                  top, 28 min 7 s in all
   revision_b: setup WNS -235.8 ps, TNS -82463.7 ps, 73333 cells, 14.8% SLVT
   revision_b: hold WNS -86.5 ps, TNS -6460.5 ps

The top's eight removed cells are the ties of the lanes' ``spare_in`` pins; the new flop drives all
eight. ``make check-eco-count`` read 111 cells added or removed over both levels (the lane's 12
counted for each of its eight copies, and the top's 15) and 9 flops, against 300 and 9, and each of
its bad cases failed as it must. ``make check-eco-logic`` compared the changed logic of both levels
with the netlists of the patched RTL and passed (``ECO LOGIC PASS lane``, ``mcs``), and failed as it
must with revision A's databases in their place. The top's timing is revision A's (``top-5``), within
0.2 ps. The first try of the top's ECO was stopped by the kernel's out-of-memory killer at 24.8 GB
while the top's sign-off ran beside it; it was run again alone.

``signoff run signoff/lane_eco.toml`` passed 28 checks, ``frozen`` and the ECO's goals among them,
with the clock tree, placement, pins and outline of revision A kept but for the four gates of the
old credit test and the new flop. It failed on ``mutants`` alone: 19 of 30 caught (63%), with the
lane's bench of that time. With the bench's later tests for the lane's mutants, a run of
``--only mutants,bench`` caught enough to pass.

``signoff run signoff/mcs_eco.toml -j 8 --record`` passed 25 checks, among them ``frozen`` (the
eight ties and the new flop excepted), ``equiv``, ``rtl``, ``gatesim``, ``routing``, ``drc``,
``lvs``, ``mutants`` (28 of 30) and the goals (7 cells added, none moved), and failed on ``slack``,
``clocks``, ``electrical`` and ``ir`` with revision A's figures (``top-5``) to within 0.3 ps, and on
``levels``, since the lane_eco run it read had failed on mutants. Its power figure, 132.7 mW against
51.6 mW for revision A, comes from revision B's workload run and was not looked into.
