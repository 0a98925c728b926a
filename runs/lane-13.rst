The lane with the repair stage's electrical ECO
==============================================

Run ``lane-13`` rebuilt the lane of RTL 4143cb5 from its routed database of lane-11 with the
repair stage of commit b77243b, which now repairs the nets over the slew and capacitance limits on
their extracted wires before it keeps a route that meets timing (``flow/lib/repair_electrical.tcl``).
Every stage before the repair is lane-11's (the same inputs, so ``make lane-views`` reused them);
the repair, final and view stages ran again. The name lane-12 belongs to the trial recorded in
``lane-11.rst``.

The repair reads the worst pin of each check on the extracted wires, both corners loaded, and
mends its net: the driver takes the smallest stronger cell of its kind that brings the net under
the limit, and a driver with no stronger cell gets a buffer beside it. It stops when the worst
pin is 5% under its limit::

   repair_before: setup WNS 32.0 ps, TNS 0.0 ps, 15459 cells, 17.0% SLVT
   repair_before: hold WNS 8.3 ps, TNS 0.0 ps
   repair electrical: slew 385.03 at _22861_/A (limit 320.00): _17256_ BUFx2_ASAP7_75t_SL -> BUFx4_ASAP7_75t_L
   repair electrical: slew 317.20 at _20852_/B1 (limit 320.00): _15325_ BUFx2_ASAP7_75t_SL -> BUFx3_ASAP7_75t_L
   repair electrical: slew 307.80 at _22861_/A (limit 320.00): _17256_ BUFx4_ASAP7_75t_L -> BUFx4_ASAP7_75t_SL
   repair electrical: capacitance 23.94 at _20778_/Y (limit 23.04): no stronger _20778_ (AOI21x1_ASAP7_75t_SL) serves; electrical_buffer_4 buffers _05745_
   repair electrical: 1 cells added, 0 removed, 0 moved, 2 resized
   repair electrical: wires of 5 nets removed
   route: 0 DRC violations
   repair: setup WNS 31.6 ps, TNS 0.0 ps, 15460 cells, 17.0% SLVT
   repair: hold WNS 8.2 ps, TNS 0.0 ps
   views: insertion delay 154.5 ps late, 132.6 ps early, over 2927 registers

The ECO route stopped once with DRT-1231 (no access point on
``u_credit_pending.g_word[26].amount[7]_reg/SE``, a pin that no edit touched) after three
iterations at 315, 45 and 29 violations; the stage removed that net's wires and a new session
routed 315, 62, 45, 6, 1 and 0. The stage took 14 minutes on eight threads. The resizer's own
``repair_design`` was tried first on the same pins and changed nothing: it judges a net by its own
estimate, on which the failing net is within the limit.

The lane's views differ from lane-11's only in the Liberty models' ``area`` line (2629.935 against
2629.775 um2); the abstract, the insertion delays and every timing arc are the same.

Sign-off
--------

``signoff run signoff/lane.toml -j 3 --record`` gave SIGNOFF FAIL with 25 checks passed and
``clocks`` open. The failure is the pending row ``lane:electrical``, under which nothing failed any
more ("nothing fails under the pending row lane:electrical: remove the row"); the row is removed
with it, and ``signoff run signoff/lane.toml --only electrical`` on the same build then passed
(13 of 13 items); with every other check passed, the build stands OPEN on clock slew alone.

.. list-table::
   :header-rows: 1

   * - check
     - lane-11
     - lane-13
   * - electrical
     - 6 slews over 320 ps at SS (worst 385.0 ps), one load of 23.6 fF against 23.04 (fail)
     - 0 over at every corner; worst slew 303.2 ps at SS on ``_13976_/A``, worst load 18.6 fF
       against 23.04 at SS (pass)
   * - slack
     - setup +32.0 ps, hold +5.4 ps
     - setup +31.6 ps, hold +5.4 ps
   * - clocks
     - 99.2 ps at TT, 13 of 2,927 pins over 60 (open)
     - the same (open): the repair leaves the tree as it was
   * - mutants
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20 (survivors 1, 24, 28, 29; 97, 99, 107)
   * - power
     - 10.19 mW
     - 10.19 mW

Every other check passed: routing, DRC, LVS, equivalence, crossings, gate simulation, bench,
coverage, drop and the rest. The routed lane's picture is lane-11's (``lane-11.png``): the route
stage is the same, and the repair changes three cells and five nets.
