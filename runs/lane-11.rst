The lane with the head scan, and its nearest-leaf clock tree
==========================================================

Run ``lane-11`` built the lane of RTL 4143cb5 (the head scan that keeps aged credits of headless
queues off the copies' slots) with ``make lane-views`` on the flow of commit 170263d, whose tree
stage moves each far sink to the nearest leaf buffer below the same net. The RTL adds 73 flops
(2,927 scan flops against 2,854). The route took 23 iterations and 1 h 6 min 49 s on eight threads,
on a machine loaded with the top's detailed route and another lane route (lane-10: 17 iterations,
37 min 58 s), 13.6 GB at its peak.

::

   synth: 13909 cells, 18.3% SLVT
   cts: 28 sinks moved to a nearer leaf of their own subtree
   cts: setup WNS 49.3 ps, TNS 0.0 ps, 15316 cells, 16.6% SLVT
   cts: hold WNS 9.8 ps, TNS 0.0 ps
   global_route: setup WNS 83.8 ps, TNS 0.0 ps
   global_route: hold WNS 9.8 ps, TNS 0.0 ps
   route: 0 DRC violations
   repair_before: setup WNS 32.0 ps, TNS 0.0 ps, 15459 cells, 17.0% SLVT
   repair_before: hold WNS 8.3 ps, TNS 0.0 ps
   repair: timing met on extracted wires, route kept
   views: insertion delay 154.5 ps late, 132.6 ps early, over 2927 registers

Sign-off
--------

``signoff run signoff/lane.toml -j 4 --record`` gave SIGNOFF FAIL: 25 checks passed, ``electrical``
failed and ``clocks`` stayed open.

.. list-table::
   :header-rows: 1

   * - check
     - lane-10
     - lane-11
   * - slack
     - setup +5.7 ps (SS), hold +7.2 ps (FF)
     - setup +32.0 ps, hold +5.4 ps
   * - clocks
     - 79.4 ps at TT on 2 pins (open)
     - 99.2 ps at TT on ``g_word[58].amount[17]``, 13 of 2,927 pins over 60 (open)
   * - electrical
     - pass
     - 6 slews over 320 ps at SS (worst 385.0 ps on ``_22861_/A``, a BUFx2 net of fanout 10 in
       the pending sums' read select) and one load of 23.6 fF on an AOI21x1 against 23.04 (fail)
   * - mutants
     - 27 of 30, 17 of 20
     - pass; survivors 1, 24, 28 and 29 of the draw and 97 and 99 of the control set
   * - power
     - 10.04 mW
     - 10.19 mW

Every other check passed: routing, DRC, LVS, equivalence, crossings, gate simulation, bench,
coverage, drop and the rest. Survivor 1 is new: ``head_first`` stuck at 1 in the head bits' write
enable lets the lane write head bits before its first scan mark, which only the cycles between a
lane's reset and the arbiter's next word 0 can show, and no bench test resets a lane alone.

Clock slew
----------

The nearest-leaf step did what it was built for: the far sinks of lane-10's kind (24.1 um from
their leaf, 1.9 um from another) moved. The slew did not follow. The worst leaf,
``clknet_2_1__leaf_u_credit_pending.g_word[58].gated_clock``, drives seven flops within 21 by 11 um
of its BUFx12, yet its routed wire is 115.0 um long (54.4 um on M3, 31.6 on M4, 18.4 on M5, 10.6
on M2), with 21.1 fF of wire against 2.6 of pins, and its two farthest flops, 10 um from the
buffer, read 99.2 and 98.8 ps. A leaf of the same size elsewhere routes in 36.6 to 43.5 um. The
miss is therefore the detailed router's detour of clock leaves in the congested pending sums, not
the leaves' clustering; this is the fifth attempt that did not meet the limit.

Electrical repair on extracted wires
-------------------------------------

A repair stage that also ran ``repair_design`` (10% margins) on extracted parasitics when slews or
loads were over the limit changed 18 cells and took the wires off 18 nets, but the router's ECO
pass held 3,669, 1,705, 1,452 and 1,194 violations after its first four iterations, and the run was
stopped so that the top could keep lane-11's views. A second trial opened the incremental route on
the routed database's own guides instead of fresh global routes for every net, as revision B's ECO
does, and gave the same four counts, so the guides are not the cause. Revision B's ECO on the same
lane, 8 cells and 19 nets, routed 73, 3, 0 (eco-4). Why the repair's 18 cells cost the router so
much more is not known. The stage stays as it was and the six slews are open
(``signoff/pending``, lane:electrical).

A trial lane-12 (not in the flow) repeated lane-11 with the electrical repair on global routes at
30% under the slew limit in place of 15%. Its global route read +66.0 ps of setup (lane-11:
+83.8 ps), and its detailed route fell to 4 violations by the 22nd iteration and to one by the
33rd, which it still held at the 45th, when the run was stopped; its slews were not measured.

The picture of the routed lane is ``lane-11.png`` (``make build/lane/route_wires.png``).
