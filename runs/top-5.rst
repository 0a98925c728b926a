Top routed against the routed lane's views
==========================================

Run ``top-5`` built the top (RTL of commit ce17f12) with ``make -j3 mcs`` from an empty build
folder, on the flows of commits 4c3535a (placement to detailed route) and be91a17 (repair stage),
against the views of the routed lane of ``lane-5``. Its tree-stage views read 40 ps more insertion
delay than the routed lane's, so the top now hangs its lanes by the routed lane's views from the
start, and the lane is built to its views ahead of the top's floorplan.

Placement and tree
------------------

::

   synth: 66520 cells, 14.8% SLVT
   place: setup WNS -136.0 ps, TNS -4653.7 ps, 69734 cells, 14.7% SLVT
   cts: core_clk tree of 1114 ungated buffers
   cts: 48 clock gates more than 20 ps ahead of their enables' registers, 0 behind
   cts: clock pin slew at TT at most 41.2 ps (u_head_uc1.u_macro/rclk)
   cts: clock arrival spread over 4613 registers u_elig_arb.*: 57.4 ps late, 37.8 ps early
   cts: lane clock target 236.2 ps, lane insertion delay 154.4 ps
   cts: lane g_lane[0].u_lane registers at 404.3 ps against the top's 409.9 ps (-5.7)
   cts: lane g_lane[6].u_lane registers at 379.2 ps against the top's 409.9 ps (-30.8)
   cts: setup WNS -90.3 ps, TNS -580.3 ps, 73053 cells, 14.4% SLVT
   cts: hold WNS 10.0 ps, TNS 0.0 ps

Against ``top-4`` (tree-stage views) the lanes' registers moved from -44.6 to +26.7 ps of the
top's mean to -30.8 to -5.7 ps, and the ``elig_arb`` spread from 68.9 to 57.4 ps.

Routes
------

::

   global_route_before_repair: setup WNS -231.0 ps, TNS -52885.6 ps
   global_route: setup WNS -106.1 ps, TNS -8207.4 ps
   global_route: hold WNS -68.8 ps, TNS -4657.8 ps
   Design area 42203 um^2 87% utilization.
   [INFO DRT-0199]   Number of violations = 46647.    iteration 0, 8 min 21 s
   [INFO DRT-0199]   Number of violations = 16245.    iteration 1
   [INFO DRT-0199]   Number of violations = 16480.    iteration 2
   [INFO DRT-0199]   Number of violations = 3318.     iteration 3
   [INFO DRT-0199]   Number of violations = 0.
   route: 0 DRC violations                             1 h 0 min 41 s on twelve threads, 23.3 GB peak

The first iteration's violations were mostly M2 end-of-line keep-outs (12,462), M2 shorts (4,510)
and M3 spacing; the router cleared them in one call, within the issue's budget of three hours.

Extracted timing
----------------

The repair stage read the routed top at SS on extracted wires:

::

   repair_before: setup WNS -235.6 ps, TNS -81969.8 ps, 73334 cells, 14.8% SLVT
   repair_before: hold WNS -86.3 ps, TNS -6476.0 ps

The worst path runs inside ``elig_arb``, from ``g_class[3].u_round_robin.last_winner[54]_reg`` to
``g_class[6].u_round_robin.last_winner[28]_reg``, with the launch clocked at 560.1 ps and the capture
at 419.3 ps. The launch's branch passes ``clkbuf_2_0_0_core_clk_regs`` at 76.7 fF and a 131.6 ps
slew: the tree stage's clock-gate retiming had hung 13 tap buffers on that level-2 net, each placed at
its gate, 80 to 93 um from the net's driver, which slows the subtree below it. The tree stage's
placement estimate read the spread inside ``elig_arb`` as 57.4 ps.

Repair on extracted wires
-------------------------

The repair stage's edit session (setup and hold repair on the extracted parasitics, legalization of
the changed cells, and a route of their nets) had never run before: the lane meets timing after its
route and keeps it. On the routed top it stopped in the resizer every time, in five trials:

.. list-table::
   :header-rows: 1

   * - trial
     - global routes in the session
     - stop
   * - 1
     - incremental route opened on the guides read back with the database
     - RSZ-0074 in the first setup pass, building ``_007134_`` (``u_elig_arb.eligible[534]_reg/QN``)
       from a global route that reached one of its four pins
   * - 2
     - as 1, setup repair without buffering
     - RSZ-0074 on ``_025565_``
   * - 3
     - none
     - segmentation fault at the first cell swap, in ``grt::GlobalRouter::addDirtyNet``; the same
       crash came on the routed lane in a minute with a forced repair
   * - 4
     - a fresh global route of every net, then the incremental route, changed nets estimated from
       global routes
     - GRT-0703 (no segment at a moved pin)
   * - 5
     - as 4, changed nets estimated from placement
     - RSZ-0074 on ``_007134_`` again

The fresh global route of trial 4 runs on the lane, where a forced repair then completed, but the
top's net ``_007134_`` is still routed to one of its pins. The repair stage now keeps the route when
its edit session stops and says so in its log, so the final stage and sign-off judge the routed top
as it stands: setup -235.6 ps and hold -86.3 ps at SS on extracted wires. Timing repair after the
detailed route of the top is open.

Clock-gate taps
---------------

Two trials of the tree stage on this run's placement (not in the flow, a copy of the tree stage in
a folder of its own) moved the tap buffers:

.. list-table::
   :header-rows: 1

   * - tap buffers placed
     - ``elig_arb`` spread, late and early
     - lanes against the top's mean
     - clock-pin slew at TT
   * - at their pins (this run)
     - 57.4 and 37.8 ps
     - -30.8 to -5.7 ps
     - 41.2 ps
   * - every tap beside its net's driver
     - 45.3 and 27.4 ps
     - -10.9 to +13.9 ps
     - 187.7 ps at ``u_head_mc.u_macro/rclk``
   * - clock gates' taps beside the driver, macros' and lanes' at their pins
     - 81.9 and 48.9 ps
     - not read
     - 41.1 ps

Moving every tap to its net's driver cut the spread by a fifth but left an SRAM's clock pin on a
long wire behind one buffer. Moving the clock gates' taps alone made the spread worse, so the 77 fF
on the trunk net is not the whole cause. Neither trial was routed and the flow keeps its taps at
their pins. The spread stays open.


Sign-off
--------

``signoff run signoff/mcs.toml -j 10 --record`` on this build (the route kept unrepaired) passed
20 checks, among them ``routing``, ``drc`` (103 of 512 windows drawn), ``lvs``, ``gatesim``,
``equiv``, ``rtl``, ``crossings``, ``mutants`` (28 of 30, 16 of 20) and the goals, and failed or
left open:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup -235.6 ps at SS (+80.7 ps at TT), hold -86.3 ps at SS and -83.0 ps at FF, output setup
       -28.6 ps at two ``east_data`` ports
   * - clocks
     - port-register skew 70.7 ps at SS on ``u_elig_arb.g_class[3].u_round_robin.last_winner[41]_reg``
       (55.6 ps allowed); clock-pin slew 25.4 ps at TT
   * - electrical
     - 1,092 pins over the 320 ps slew limit at SS; ``core_rst_n`` and ``north_valid`` meet logic with
       no buffer
   * - ir
     - 1.42% on VDD and 1.30% on VSS at ``u_head_mc.u_macro`` (1.2% allowed)
   * - levels
     - the lane's run on its current GDS was open

The run also failed on the pending rows of ``routing``, ``drc``, ``lvs`` and ``gatesim``, which had
nothing left under them, and those rows are gone. ``make check-targets`` on the final databases read
the ``elig_arb`` spread as 112.5 ps on extracted wires, the SLVT share over both levels as 15.7%, and
the lanes' register means at -48.4 to +36.1 ps of the top's. ``make scan-sim`` passed through all
nine chains (3,890 or 3,891 flops each on ``core_clk``, 554 on ``fab_clk``), and ``make check-pins``
and ``make reset-xcheck`` passed. ``make flat-timing`` stopped while reading the two levels' output
(see ``signoff/pending``).
