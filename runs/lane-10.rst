The mended lane on the current flow, signed off but for clock slew
==================================================================

Run ``lane-10`` built the mended lane (RTL of 445981b) with ``make lane-views lane`` on the flow of
commit fcfe3c1, which is lane-7's for every lane stage: lane-8's and lane-9's leaf splits are out
of it. Every stage repeated lane-7's figures, and the router's violations fell as in lane-7,
iteration for iteration, to 0 in 17 iterations. The route took 37 min 58 s on eight threads beside
two other layout runs (lane-7: 29 min 1 s), 7.3 GB at its peak.

::

   synth: 13462 cells
   cts: setup WNS 17.9 ps, TNS 0.0 ps, 14844 cells, 18.2% SLVT
   global_route: setup WNS 52.6 ps, TNS 0.0 ps
   global_route: hold WNS 10.0 ps, TNS 0.0 ps
   route: 0 DRC violations
   repair_before: setup WNS 5.7 ps, TNS 0.0 ps, 14994 cells, 19.2% SLVT
   repair_before: hold WNS 7.2 ps, TNS 0.0 ps
   repair: timing met on extracted wires, route kept
   views: insertion delay 154.3 ps late, 132.4 ps early, over 2854 registers

Sign-off
--------

``signoff run signoff/lane.toml --record -j 6`` gave SIGNOFF OPEN with 26 checks passed and one
open, ``clocks``, under its pending row. The recorded figures equal lane-7's, so
``runs/signoff.csv`` did not change.

.. list-table::
   :header-rows: 1

   * - check
     - lane-7
     - lane-10
   * - slack
     - setup +5.7 ps (SS), hold +7.2 ps (FF)
     - the same
   * - clocks
     - 79.4 ps at TT against 60 (fail)
     - the same (open)
   * - mutants
     - 25 of 30, 16 of 20 (fail)
     - 27 of 30, 17 of 20 (pass, with ``test=late_refresh``)
   * - coverage
     - pass
     - lines 99.43%, branches 99.27%
   * - drop
     - 0.61% on VDD, 0.56% on VSS
     - the same
   * - power
     - 10.04 mW at TT on ``test=workload``
     - the same

Every other check passed as in lane-7: electrical, routing, DRC, LVS, equivalence, crossings,
gate simulation, bench, power and the rest. The clock slew is the only miss of the mended lane
(``signoff/pending``, lane:clocks).

The picture of the routed lane is ``lane-10.png`` (``make build/lane/route_wires.png``, a quarter
micron a pixel), with the bank at the lower left and the pins on the north edge.
