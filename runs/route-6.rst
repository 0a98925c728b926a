The first whole sign-off run that ends OPEN
===========================================

Run ``route-6`` is ``make signoff`` started at 19:15 from an empty build folder on a new machine,
at commit 3db7216 (RTL 9a0233a; the flow of ``route-5``). The whole ``signoff run signoff/mcs.toml
--record -j 12`` ran after the final stage, at 22:14, on the configuration and pending list of
commit 889dd10: that commit changed only ``signoff/mcs.toml`` (the credit FIFO's crossing entry)
and ``signoff/pending`` (its crossings row removed), which no stage of the build reads.

Stages
------

Every stage repeated ``route-5``'s lines, figure for figure: synthesis 155,766 cells (14.7%
SLVT), placement setup -17.8 ps, the tree setup -17.8 ps (TNS -46.1 ps) and hold -45.8 ps, global
route setup -54.3 ps (TNS -4,304.8 ps) and hold -81.0 ps with no overflow, and the detailed
route::

   [INFO DRT-0199]   Number of violations = 120902.
   [INFO DRT-0267] cpu time = 13:28:49, elapsed time = 01:19:15, memory = 3914.39 (MB), peak = 43502.02 (MB)
   route: 120902 DRC violations
   final: build/mcs/final.gds, 322.8 MB

The routed database is ``route-4``'s, so ``runs/layout.png`` and ``runs/layout-wires.png`` (made
from ``route-4``) show it.

Sign-off
--------

The run took 70 minutes (routing, the longest group, 4,410 s). Its verdict::

   SIGNOFF OPEN mcs (not signed off): 20 passed; open: rtl, routing, ir, drc, lvs, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

This is the first whole run in which everything that fails stands on the pending list, with
nothing failing outside it and no pending row left over. ``crossings`` passed 7 of 7 with the new
entry (302 s). Each open group failed on the figures of ``route-5`` (setup
-117.02 ps, hold -52.45 ps at SS and -45.69 ps at FF, 5,531 shorts, clock-pin slew 88.6 ps, IR drop
2.33%, slew 15.25 ns at the fab reset synchronizers' D pins, 4,810 registers in rtl, 19 of 22 DRC
rules on 103 windows). ``runs/signoff.csv``, which ``--record`` wrote again, is byte for byte the
committed one. Its figures line::

   figures: bench_grant_rate_pct=100 bench_cycles=7500 bench_copies_per_cycle_x100=800
   bench_head_to_grant_cycles=6 synth_cells=1.5577e+05 die_area_um2=49351 core_area_um2=48339
   cell_area_um2=27691 wire_length_um=1.6845e+06 power_mw=127.61 period_ns=1.111
   setup_slack_ns=-0.11702 hold_slack_ns=-0.052451 timed_endpoints=1.2983e+05 exceptions=10
   excepted_endpoints=430 max_delays_ns=1.111

Where the router's violations lie
---------------------------------

``flow/lib/drc_bins.py`` read the router's own report (``reports/route_drc.rpt``), which lists
54,413 markers against the 120,902 violations that the router counts::

   M2   Lef58EolKeepOut                7634
   M2   Lef58SpacingEndOfLine          6732
   M2   Short                          5413
   M2   Recheck                        5109
   M3   Metal Spacing                  4867
   M3   Recheck                        3304
   M4   Metal Spacing                  2519
   M4   Short                          2169
   V3   Lef58CutSpacingTable           1982

On a map of 20 um bins (16 by 8 over the die) nearly every bin holds a few hundred markers; the
worst hold 1,000 to 1,650 (at x 120 um near the top and the bottom edge, and at x 260 to 300 um).
The violations are the first iteration's unrepaired work spread over the whole block, not a
crowded corner: later iterations of the router, which the flow does not run, are what repairs
such work. The script fails on a report it cannot read (an empty report, a violation without a
box), which was tried once on each.

The project's scripts after it
------------------------------

Commits 19607c5 and e3c500a (synthesis and place-stage changes, ``runs/groute-2.rst``) landed
while this run was in its sign-off step. ``make scan-sim``, which depends on the stitched
database, then found the synthesis inputs changed and rebuilt synthesis to the scan stitch in the
build folder with the new flow, so the scan shift simulation of this run tested the chains of
the flow of e3c500a, not those of the routed block; ``make check-targets`` read the routed block
(``final.odb``), which make does not rebuild for it. Their lines are in the addendum below.

Addendum: the scripts' lines
----------------------------

``make signoff`` ended at 23:47 with status 1, as it must while any part fails::

   scan stitch: 9 chains, lengths 3868/3869/3868/3869/3868/3869/3868/3869 (core_clk) and 554 (fab_clk), 48229 um of SI wire
   normal case: SCAN SHIFT PASS: 9 chains, 0 s
   scan_shift_chain_one_longer: fails as it must (SCAN SHIFT FAIL: 1 of 9 chains)
   scan_shift_fab_chain_four_shorter: fails as it must (SCAN SHIFT FAIL: 1 of 9 chains)
   normal case: XCHECK PASS 151 checks
   reset_xcheck_before_reset: fails as it must (XCHECK FAIL 1 of 152 checks)
   PASS slvt share: 14.2% (25857 of 182355 cells, taps, fillers and decaps left out), limit 25%
   FAIL utilization: build/mcs/logs/floorplan.log is from another floorplan (core 311.202 x 155.520 um, macros 3370.8 um2), this core is 310.824 x 155.520 um with 3370.8 um2 of macros
   PASS outline: die 312.984 x 157.680 um, rectangle, 1.985 to 1 west to east, core 1.999 to 1
   clock core_clk: 31019 flops, arrival 370.0 to 486.8 ps, skew 116.7 ps (SS, ...)
   clock fab_clk: 568 flops, arrival 219.4 to 267.3 ps, skew 48.0 ps (SS, ...)
   FAIL elig_arb skew: 57.5 ps over 4613 flops (411.7 ps at u_elig_arb.g_class[3].u_round_robin.from_pointer[59]_reg/CLK,
        469.2 ps at u_elig_arb.charge_pending[41]_reg/CLK), limit 25 ps, 48 flops without a hierarchical name left out

The scan chains shifted are those of the rebuilt stitch (lengths 3,868 and 3,869, from the
``-nordff`` synthesis), not the routed block's (3,874 and 3,875). The four-state reset check
compiled the RTL through Yosys, as it does whenever Icarus refuses the RTL (its note lists
Icarus's errors). The utilization item failed because the floorplan log that it reads had been
rewritten by that rebuild: the check refuses a log of another floorplan, as it must; this run's
own floorplan line, in make's output, is that of ``route-5`` (cells 21,747.3 um2, macros
3,370.8 um2, core 310.824 x 155.520 um), which gave 52.0% there. The ``elig_arb`` skew is
``route-5``'s. The README now says that no flow change may land in a checkout while ``make signoff`` runs in
it.
