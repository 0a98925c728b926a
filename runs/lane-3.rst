Lane global routes and the router's crashes
===========================================

Run ``lane-3`` took the lane through ``make`` with the placement of commit a940890: no padding, a
density target of 0.62, routability-driven global placement, and layer adjustments of 0.45, 0.40,
0.25, 0.15 and 0.10 on M2 to M6.

::

   place: setup WNS 74.5 ps, TNS 0.0 ps, 13274 cells, 17.1% SLVT
   cts: clock pin slew at TT at most 40.1 ps (u_bank.u_macro/rclk)
   cts: clock arrival spread over 2644 registers *: 48.4 ps late, 24.9 ps early
   cts: macro u_bank.u_macro, late 181.5 ps against 222.3 ps (lead 40.8), ... hold buffers on 0 inputs
   cts: setup WNS 36.3 ps, TNS 0.0 ps, 14205 cells, 16.0% SLVT
   cts: hold WNS 10.0 ps, TNS 0.0 ps
   cts: insertion delay 219.1 ps late, 108.5 ps early, over 2643 registers

The first global-route stage on this tree (eight threads) needed 145 extra congestion iterations,
took 10 min 24 s to route, and repaired setup from -179.5 to +4.9 ps, with hold at -44.1 ps on
two endpoints, then crashed with signal 11 in ``write_db``:

::

   global_route: setup WNS 4.9 ps, TNS 0.0 ps, 14246 cells, 16.1% SLVT
   global_route: hold WNS -44.1 ps, TNS -46.7 ps
   Signal 11 received
    2# odb::operator<<(odb::dbOStream&, odb::_dbTechLayer const&)

The stage's full timing report was then left out of it (commit d247c64), and the next run crashed
during the route itself, in the timer's layer lookup called from the router's critical-net slack:

::

    2# odb::dbTech::findRoutingLayer(int)
    3# est::MakeWireParasitics::layerRC(...)
    7# grt::FastRouteCore::CalculatePartialSlack()

With no net routed by slack (commit 56510b0), the next run crashed in the same lookup from
``grt::GlobalRouter::addRemainingGuides``. The stage was then run on one thread (commit f89a446),
since of the lane's runs so far only a scratch run on one thread and one without the stage's
reports had written their database. That run routed in 6 min 4 s, repaired setup from -136.3 to
+2.3 ps, read -86.7 ps and hold -40.6 ps after its last incremental route, and crashed in
``write_db`` in the technology's layers like the others:

::

   global_route: setup WNS -86.7 ps, TNS -1855.1 ps
   global_route: hold WNS -40.6 ps, TNS -94.9 ps
   Signal 11 received
    2# odb::operator<<(odb::dbOStream&, odb::_dbTechLayer const&)

So every one of the six runs of this stage on the lane has crashed (two in ``lane-1``, four here),
on one thread and on eight, with and without the full reports, and only the two scratch runs of
``lane-1`` wrote their database. The thread count is not the cause.
The one-thread setting was taken out again. The flat block, routed to M7, ran the same stage
without a crash in every run; the lane routes to M6 only, which is the difference left to test.

The lane's global route needs far more congestion iterations than ``lane-1``'s four: the layer
adjustments that move demand from M2 and M3 to M5 and M6 shrink the lower layers' capacity first.
Their effect on the detailed route has not been measured. Open: the detailed route of the lane,
its hold repair after routing, and the cause of the crashes.
