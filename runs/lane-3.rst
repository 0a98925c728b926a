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
``grt::GlobalRouter::addRemainingGuides``. Four of the five lane runs of this stage on eight
threads have now crashed in the technology's layers, and the two scratch runs of ``lane-1``
that did not crash were one on one thread and one without the stage's reports. The stage now runs
on one thread (commit f89a446). That run routed in 6 min 4 s and read -136.3 ps before repair; its
electrical repair, which reroutes incrementally on one thread, had not ended after 35 minutes when
the session's last records were written, so no lane has been routed in detail since ``lane-1``.

The lane's global route needs far more congestion iterations than ``lane-1``'s four: the layer
adjustments that move demand from M2 and M3 to M5 and M6 shrink the lower layers' capacity first.
Their effect on the detailed route has not been measured. Open: the detailed route of the lane,
its hold repair after routing, and a cause for the crashes that does not rest on the thread count.
