Detailed route of the cts-6 tree with jemalloc
==============================================

Run ``route-3`` is the detailed route of the ``cts-6`` global route (RTL 9a0233a, 181,865 cells,
setup -124.9 ps and hold -81.0 ps on global-route parasitics, no overflow; ``runs/cts-5.rst`` and
``runs/route-2.rst``). It ran in the build folder of ``route-2``, which was kept between the two
sessions: ``make -n build/mcs/route.odb`` at commit 10bea83 listed the route stage's command and
nothing before it, since the content of every earlier stage's inputs was unchanged. ``make final``
started it at 18:25 with jemalloc preloaded (the Makefile's rule for the stage), on twelve threads
(``flow/mcs/route.tcl``). Beside it ran a bounded timing repair on a copy of the global route
(``runs/groute-1.rst``), in a memory group of its own, stopped and put into swap once the router
needed the memory, and later a CI run of a fresh clone.

First iteration
---------------

The router's own lines (elapsed time from the start of the iteration, which began 10 minutes
after the stage, at 18:35):

::

   [INFO DRT-0166] Complete pin access.
   [INFO DRT-0267] cpu time = 01:47:45, elapsed time = 00:09:07, memory = 2000.03 (MB), peak = 2141.92 (MB)
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.       elapsed time = 00:05:03, memory = 17822.98 (MB).
       Completing 20% with 0 violations.       elapsed time = 00:09:31, memory = 30598.82 (MB).
       Completing 30% with 32016 violations.   elapsed time = 00:19:21, memory = 13107.46 (MB).
       Completing 40% with 32016 violations.   elapsed time = 00:31:55, memory = 27702.30 (MB).
       Completing 50% with 32016 violations.   elapsed time = 00:47:45, memory = 42646.11 (MB).
       Completing 60% with 60939 violations.   elapsed time = 01:10:44, memory = 23394.33 (MB).
       Completing 70% with 60939 violations.   elapsed time = 01:32:14, memory = 40574.36 (MB).
       Completing 80% with 82206 violations.   elapsed time = 02:18:13, memory = 14711.37 (MB).
       Completing 90% with 82206 violations.   elapsed time = 02:40:49, memory = 33616.96 (MB).
       Completing 100% with 100728 violations. elapsed time = 03:22:03, memory = 6135.73 (MB).
   [INFO DRT-0199]   Number of violations = 121099.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      0      0      1      0      1      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0      0   2112      0   1334      0    233      0     82      0
   EOL                  0      0   7018      0   1721      0   1468      0    200      0     71      0      9
   Metal Spacing      272      0   3081      0   8225      0   4956      0   1090      0    622      0     44
   Recheck             21      0  10177      0   7182      0   2356      0    548      0     83      0      4
   Short                0      2  10259    448   3712    105   4153    136    633     26    652      6     13
   eolKeepOut           0      0  33240      0   5873      0   7529      0   1038      0    336      0     27
   [INFO DRT-0267] cpu time = 35:29:33, elapsed time = 03:22:17, memory = 3754.30 (MB), peak = 47607.37 (MB)
   Total wire length = 1686377 um.
   Total number of vias = 2551724.

The iteration's pace was that of the jemalloc attempt of ``route-2`` to 50% (47:45 against
46:18), and each later tenth took 21 to 46 minutes. Its memory came in bursts, as before: read
from ``/proc`` the router held 45 to 46.5 GB resident at the end of the seventh tenth (VmHWM
48.7 million kB), put 2.8 GB of its own pages into swap, and fell back to 6 GB when the burst
ended, keeping eleven to twelve cores busy throughout. Half of all violations are on M2
(``eolKeepOut``, shorts and spacing beside the cells' pins), where global routing had left
65.7% of the layer in use.

Second iteration
----------------

The stage did not stop after that iteration. Given ``-droute_end_iter 1``, the router went on
into its iteration 1, so the stage's comment, which says that this bounds the router to its first
iteration, is wrong; ``route-1`` and ``route-2``, stopped inside iteration 0, could not show it.
The router's source was not read; the log shows it:

::

   [INFO DRT-0195] Start 1st optimization iteration.

A stopped router keeps nothing, so the run was left to go on: stopping it would have thrown away
the 3 h 31 min of pin access and iteration 0, and a new stage bounded to iteration 0 alone would
have needed as long again. The stage's script was left unchanged while the run went on, since a
change to its content reruns the stage; once the run was stopped, the stage was given 0 and its
comment put right (commit c0f570d).

The second iteration reworks every part of the die with the violations of the first, and each
tenth took about four times as long as the first tenths of iteration 0:

::

   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 121099 violations.
       elapsed time = 00:19:27, memory = 25037.04 (MB).
       Completing 20% with 121099 violations.
       elapsed time = 00:40:33, memory = 43672.64 (MB).

From 21:59 to 22:33 a CI run of a fresh clone of 28cca6b ran beside it (eight threads of its own
at most, 2,065 s, passed). From 23:00 the router held 46 to 48.6 GB resident with up to 8 GB of
its pages in swap, and for some minutes ran on two cores instead of twelve. At 23:23, 85 minutes
into iteration 1 and past 20% of it but not 30%, it was stopped: at 20 to 40 minutes a tenth it
needed three to five hours more, past the end of the session, which would have stopped it with
nothing saved. The pass has no routed database.

The router's iteration count, tried on a small design
-----------------------------------------------------

Two questions decide the next route: what ``-droute_end_iter`` counts, and whether a second
``detailed_route`` on a routed database goes on where the first stopped, so that a route could
span sessions. Both were tried, outside the project, on the small ``gcd`` example that the flow
installs for the same kit, taken to global route by the flow's own Makefile, with this machine's
OpenROAD on two threads:

::

   fresh global route, -droute_end_iter 0:   iteration 0 only            63 violations
   fresh global route, -droute_end_iter 2:   iterations 0, 1, 2      63, 9, 8 violations
   the first's routed database, a second
   detailed_route -droute_end_iter 2:        iterations 0, 1, 2     49, 49, 49 violations

The count starts at 0, so ``-droute_end_iter 0`` runs the first iteration alone, and the route
stage now gives 0. A second call on a routed database keeps the wires (same length and vias) and
took the violations from 63 to 49 in its first iteration, then left them there, where one call of
three iterations reached 8: the router's repair does not carry over from one call to the next, so
a route cannot be spread over sessions by calling the router again. On this block one iteration
takes 3.5 hours with pin access, and iteration 1 went slower still, so one call of three
iterations would take ten hours or more, longer than a session. The route stage therefore runs the
first iteration alone, and the violations it leaves stand in ``signoff/pending`` until the router
has fewer to make. The next candidate is a higher M2 adjustment in global routing, since half of
the violations are on M2, to be judged by the layer's use at global route.


M2 at 0.45 in global routing
----------------------------

A global route of the ``cts-6`` tree alone (``global_route -allow_congestion``, before any repair,
from a script outside the project on two threads) with M2 derated to 0.45 instead of 0.30, the
other layers as in ``flow/mcs/setup.tcl``, ended with no overflow:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              765920        534191           69.75%             0 /  0 /  0
   M3             1585757        864782           54.53%             0 /  0 /  0
   M4             1364483        874421           64.08%             0 /  0 /  0
   M5             1207613        297596           24.64%             0 /  0 /  0
   M6              915224        375793           41.06%             0 /  0 /  0
   M7              806478         34065            4.22%             0 /  0 /  0
   Total          6645475       2980848           44.86%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2140273 um
   [INFO GRT-0303] Global routing runtime = 00:10:15

Against the stage's global route of the same tree (``runs/route-2.rst``), M2 carries 18% less
(534,191 against 654,664), M4 10% more (874,421 against 797,217) and the wire is 3% longer
(2,140,273 against 2,072,942 um). The global-route stage was given M2 0.45 (commit 0a8c9e1) and
run again from 23:44 with its new timing repair. Its own line before any repair read:

::

   M2              765920        540482           70.57%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2158913 um
   global_route_before_repair: setup WNS -326.5 ps, TNS -415934.1 ps, 181348 cells, 13.5% SLVT

against ``setup WNS -240.2 ps, TNS -128221.8 ps`` for the same tree with M2 at 0.30: the wires
moved off M2 climb through more of the kit's resistive vias and run longer, and the total
negative slack trebled. That is more than the repair after it was shown to recover (``groute-1``)
for a gain on M2 that no detailed route has shown, so the stage went back to 0.30 and its run was
started again at 00:01 with the timing repair alone. Fewer M2 violations are to be sought where
they cost no timing: in the cells' spacing and the pin access, not the layer adjustment.
