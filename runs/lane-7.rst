Lane of the mended RTL: slew margin on global routes and smaller leaf clusters
==============================================================================

Run ``lane-7`` took lane-6's databases up to placement (the RTL and every input of those stages
unchanged) and rebuilt the lane from its tree on the flow of commit 169461c, with two changes aimed
at lane-6's sign-off misses:

- the electrical repair on global routes works to 15% under the slew limit (``route_slew_margin``
  15, against 0);
- the tree builder's leaf clusters are at most 20 um across, against 64.1 ps of clock slew at TT on
  one pending sum's leaf.

The new tree moved the placement enough that the global route of lane-6's adjustments (M4 0.20,
M5 0.10) left 196 gcells over again (M5 120, M4 38, M6 31). M2, M3 and M6 then gave up a share as
well (0.40, 0.35 and 0.05), the set that had left none on lane-6's tree at 53.6% of the
resources; on this tree it left none at 53.8%.

::

   cts: clock tree of 144 ungated buffers                               (lane-6: 185)
   cts: setup WNS 17.9 ps, TNS 0.0 ps, 14844 cells, 18.2% SLVT
   cts: insertion delay 219.0 ps late, 108.4 ps early, over 2854 registers
   global_route: setup WNS 52.6 ps, TNS 0.0 ps
   Number of violations = 12328. 5779. 5396. 893. 397. 181. 144. 101. 102. 87. 27. 14. 12. 2. 2. 2. 0.
   route: 0 DRC violations                      29 min 1 s on eight threads, 7.3 GB peak
   repair_before: setup WNS 5.7 ps, TNS 0.0 ps, 14994 cells, 19.2% SLVT
   repair_before: hold WNS 7.2 ps, TNS 0.0 ps
   views: insertion delay 154.3 ps late, 132.4 ps early, over 2854 registers

The routed views read 0.3 ps less insertion delay than lane-6's, so the top's lane taps are
unchanged in effect.

Sign-off
--------

``signoff run signoff/lane.toml --record`` gave SIGNOFF FAIL with 25 checks passed, and wrote
its figures to ``runs/signoff.csv``. ``electrical`` passes now: no pin is over the slew limit at
any corner. Setup +5.7 ps at SS and hold +7.2 ps at FF, drop 0.61% on VDD and 0.56% on VSS, power
10.04 mW, and DRC, LVS, routing, equivalence, crossings and gate simulation pass. Two checks still
fail:

- ``clocks``: 79.4 ps of clock slew at TT against 60 on two flops of
  ``u_credit_pending.g_word[54]``. The leaf that drives them (a BUFx12, six sinks) spans 28.6 um
  in x: a word's 24 flops lie by bit beside the bit's adder and select logic, across 29 um of the
  lane, and the cluster limit does not reach the gated trees that the tree builder builds below
  each word's clock gate. Two attempts have missed the limit (lane-6, 64.1 ps; lane-7, 79.4 ps).
- ``mutants``: 25 of 30 caught against 26, with the round audit from core reset (``reset_audit``)
  that catches one of lane-6's six survivors. Survivors 17 and 20 (urgent sweeps started or aged
  on advances without outstanding refreshes), 23 (the second cycle of the refresh block after an
  advance, which the shorter charge path leaves spare), 27 and 28 (a refresh overtaking a charge,
  and one word always asking for a refresh) have no test that catches them. A twin-class share
  test at destination 48 (a word high in lane 0's refresh order) passed with survivor 28 on, since
  the stuck word takes turns from both classes alike.
