Lane routes without violations, and the cause of the crashes
============================================================

Run ``lane-4`` took the lane (RTL of commit ce17f12) through several flows of this session, each
started by ``make`` from the stage that its change touched. It reached the lane's first detailed
route with no violation, and it found what crashed the lane's sessions.

Non-default rules
-----------------

The tree builder gives 137 of the lane's clock nets a non-default rule of double spacing, and
``lane-3``'s global routes dropped them one by one under congestion (GRT-0273) and restarted their
overflow loop each time, 145 extra iterations in all. With the rules taken off every net before the
first global route (commit 517fc51), the same tree routed globally in under a minute with 5 extra
iterations, read -4.9 ps before repair instead of -136 to -180 ps, and +1.1 ps setup and +4.6 ps
hold after it.

Bank pins off their tracks
--------------------------

The first detailed route of that global route left 8,948 violations after iteration 0 and 3,694
after iteration 1, and then stayed near 1,300 from iteration 7 to 15, when it was stopped. A copy
routed to iteration 3 on four threads left 1,605 violations, every one of them within the 4 um in
front of the bank's pins (``flow/lib/drc_bins.py``, 4 um bins: x 8 to 12 um, y 0 to 28 um), mostly
end-of-line keep-outs on M5 and M4, with V4 cut spacing and M4 shorts between neighbouring pins. The
bank's origin stood on the row edge (y = 0.270 um), which put its M4 pins 6 nm off the M4 tracks
(y = 0.012 + 0.048 k um), so the router reached each pin with a via to M5 beside its neighbours'.
With the origin at y = 0.288 um (commit 1f97f17):

::

   [INFO DRT-0199]   Number of violations = 7419.     iteration 0
   [INFO DRT-0199]   Number of violations = 1985.     iteration 1
   [INFO DRT-0199]   Number of violations = 1822.     iteration 2
   ...
   [INFO DRT-0199]   Number of violations = 0.        stubborn tiles iteration
   route: 0 DRC violations                            10 min 26 s on eight threads, 13.8 GB peak

Crashes
-------

The first repair stage on that route crashed with signal 11 in the router's reading of the routed
nets, and the next global route crashed in ``write_db`` as ``lane-3``'s had. Short sessions on the
routed database, each loading a part of the stage's setup and then starting the router, crashed in
``dbTechLayer::getName`` or ``dbTechVia::getBottomLayer`` in five of nine trials, but the same part
did not crash every time, and none crashed among the sessions run without jemalloc. Make passes a
target-specific variable to the prerequisites it builds for that target, so every stage that
``make lane`` or ``make lane-route`` built on the way (the global routes of ``lane-1``, ``lane-3``
and this run) had run under jemalloc; the two global routes started as ``make lane-global_route``
ran under glibc and wrote their databases. The setting is now private to the route targets and to
the repair stage's routing session (commit 8f49ef3).

Extracted timing
----------------

On extracted wires (OpenRCX, the kit's rules) the routed lane read -45.9 ps setup at SS and -4.4 ps
hold, against +6.4 ps and -3.7 ps on its global route. The worst path runs from
``credit_staged_select[3]_reg`` (launched 43 ps later than its capture register, with a 268 ps
slew at its output) to ``u_credit_pending.write_data[20]_reg``. The global-route repair therefore
works to a 50 ps setup margin on the lane and repairs its hold misses.

The repair stage's own edit and reroute was tried once: its router found the nets' wires broken
("pin not visited", "checkConnectivity break") on about 3,700 nets, where the edit session had
counted 16 changed cells and no wire to remove, and then crashed. That path is not used while the
route meets timing on its extracted wires; it is open.

Routed lane
-----------

With the global-route repair working to an 80 ps setup margin (commit 6f384da), the lane's last
flow of this run read:

::

   global_route: setup WNS 85.2 ps, TNS 0.0 ps
   global_route: hold WNS 10.1 ps, TNS 0.0 ps
   route: 0 DRC violations
   repair_before: setup WNS 33.1 ps, TNS 0.0 ps, 14241 cells, 16.0% SLVT
   repair_before: hold WNS 7.9 ps, TNS 0.0 ps
   repair: timing met on extracted wires, route kept
   final: build/lane/final.gds, 24.4 MB
   views: insertion delay 154.4 ps late, 132.4 ps early, over 2643 registers

Setup and hold are the flow's own figures at SS and FF in ``func`` with the scan enable free, on
the extracted wires of the routed lane. The picture of the routed lane is ``lane.png`` (bank at the
lower left, pins on the north edge). The routed lane's insertion delay (154.4 ps late at SS) is
about 39 ps below that of its tree-stage views (193.1 ps), against which the top's tree hangs the
lanes' clock pins.
