Revision B on the mended lane
=============================

Run ``eco-3`` applied revision B's lane ECO (``make revb lane-eco``, patches of commit f7442fd) to
the repair-stage database of ``lane-10`` and ran the whole sign-off of ``signoff/lane_eco.toml``.
The top's part waits for a routed top of the mended RTL.

The script first stopped on the mended netlist: its credit test drives ``flag_credit_ok`` from the
AO21 through one inverter, where revision A's lane had a buffer between them. The buffer is now
taken when present (commit 1a450a3), and the frozen check's exceptions name the four gates of the
old zero test in the mended netlist (``_21580_`` to ``_21583_``).

::

   revision B: zero test of 8 low and 8 high inputs, 4 mixed gates
   revision B: full_cell_credit_reg on clknet_leaf_12_clock_regs ahead of flag_word[4]_reg in its chain
   revision_b: 8 cells added, 4 removed, 0 moved, 0 resized, 1 flops added
   router violations, iterations 1 to 4: 79 1 1 0          5 min 6 s on eight threads
   revision_b: setup WNS 5.6 ps, TNS 0.0 ps, 14998 cells, 19.2% SLVT
   revision_b: hold WNS 7.2 ps, TNS 0.0 ps
   views: insertion delay 154.3 ps late, 132.4 ps early, over 2855 registers

Sign-off
--------

A first ``signoff run signoff/lane_eco.toml -j 6`` failed only on ``record``: the figures of
``runs/signoff.csv`` were eco-2's, of the lane before the mends (12,229 cells at synthesis against
13,781). The second, with ``--record``, wrote eco-3's figures and gave SIGNOFF OPEN with 28
checks passed, mutants among them (27 of 30, 17 of 20). Frozen (ports, pins, pin order,
outline, clock tree and placement against lane-10's repair database), equivalence with revision
B's RTL, routing, DRC, LVS, slack, electrical, drop, bench, coverage, gate simulation and crossings
pass. The one open check is the clock slew that the ECO leaves as it found it (79.5 ps at TT on
``u_credit_pending.g_word[54]``, lane_eco:clocks).

The route of this ECO converged in four iterations, where the splits of lane-9 held thousands of
violations. Its eight cells stand in the floorplan's reserved whitespace, while a leaf copy lands
in the pending sums' congested rows, under other nets' wires. A split of the slow leaves before
the detailed route, on global-route parasitics, would avoid that rebuild; it has not been tried.
