Lane of the mended RTL: global-route overflow, then slews at sign-off
=====================================================================

Run ``lane-6`` built the lane from the RTL of commit 445981b (charges and copies in turn, failed
credits after charges and copies until aged, 24-bit pending sums, class turns for refreshes, the
charge's length a cycle after its valid) with ``make -j2 mcs`` from an empty build folder, beside
the top's synthesis and top-9's detailed route of the old RTL. The lane grew from 12,727 to 13,462
cells at synthesis, and from 2,643 to 2,854 flops.

Global route
------------

With the adjustments of lane-5 (M4 0.25, M5 0.15) the first global route stopped with overflow::

   M4               91596         58176           63.51%             2 /  1 / 86
   M5               96280         42950           44.61%             1 /  3 / 139
   Total           412780        237711           57.59%             7 /  5 / 284
   [ERROR GRT-0116] Global routing finished with congestion.

lane-5 had used 51.4% of the same resources with no overflow. The congestion report put every
overflowing gcell between x = 40 and 55 um and y = 2 and 20 um, among the pending sums' gated clock
nets and the one-hot selects that read the sums. Two global routes of the tree-stage database, with
``-allow_congestion`` and nothing else changed, judged the remedy:

.. list-table::
   :header-rows: 1

   * - adjustments M2 to M6
     - use
     - overflow
   * - 0.45, 0.40, 0.25, 0.15, 0.10 (lane-5)
     - 57.6%
     - 284
   * - 0.45, 0.40, 0.20, 0.10, 0.10
     - 56.9%
     - 0
   * - 0.40, 0.35, 0.20, 0.10, 0.05
     - 53.6%
     - 0

The flow took the smaller change (commit 9cf5a97). Since only the routing stages read the
adjustments, the stages up to the tree were kept.

Flow
----

::

   synth: 13462 cells, 20.1% SLVT
   floorplan: 68.472 x 55.620 um, cells 1927.4 um2, bank 234.1 um2, 57.3% of the core at synthesis
   place: setup WNS 69.9 ps, TNS 0.0 ps, 14167 cells, 19.1% SLVT
   cts: setup WNS 15.4 ps, TNS 0.0 ps, 14986 cells, 18.1% SLVT
   cts: insertion delay 219.4 ps late, 108.6 ps early, over 2854 registers
   global_route: setup WNS 64.7 ps, TNS 0.0 ps
   global_route: hold WNS 10.0 ps, TNS 0.0 ps
   Number of violations = 12302. 5387. 5058. 1003. 265. 157. 57. 34. 11. 8. 7. 7. 2. 2. 1. 1. 0.
   route: 0 DRC violations                      28 min 12 s on eight threads, 10.4 GB peak
   repair_before: setup WNS 11.3 ps, TNS 0.0 ps, 15165 cells, 18.1% SLVT
   repair_before: hold WNS 8.3 ps, TNS 0.0 ps
   repair: timing met on extracted wires, route kept
   views: insertion delay 154.6 ps late, 132.6 ps early, over 2854 registers

The router needed 17 iterations against lane-5's 8, on a machine that ran a top's detailed route
and a sign-off run beside it, so its time is not comparable.

Sign-off
--------

``signoff run signoff/lane.toml`` gave SIGNOFF FAIL with 24 checks passed. Setup +11.3 ps at SS,
hold +8.3 ps at FF, drop 0.61% on VDD and 0.56% on VSS, power 10.41 mW, DRC, LVS, routing, gate
simulation, equivalence and crossings pass. Four checks failed:

- ``electrical``: 32 pins over the 320 ps slew limit at SS, the worst 359.7 ps, on the pending
  sums' one-hot selects (``credit_staged_select``) and the gates they drive. The flow repaired slews
  on global routes to the limit itself (a margin of 0, enough for lane-5).
- ``clocks``: clock slew 64.1 ps at TT against 60 on three flops of one pending sum
  (``u_credit_pending.g_word[42]``), whose BUFx12 leaf drives seven sinks spread over the congested
  middle of the lane.
- ``mutants``: 24 of 30 caught against 26. The RTL's changes drew new mutants, and six survive
  (in ``settled_round``, ``sweep_start``, ``refresh_age``, the reset of ``round_advance_previous``,
  ``queued_words`` and ``refresh_candidates``).
- ``record``: the figures differ from the recorded lane-5 ones by more than 2%, as a changed RTL
  must; the run was not recorded.

The fixes that followed are a slew margin of 15% for the repair on global routes and leaf clusters
of at most 20 um in the lane's tree (run ``lane-7``), and better tests for the survivors.
