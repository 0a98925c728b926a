Revision B's lane ECO on lane-11
================================

Run ``eco-4`` applied revision B to lane-11 with ``make lane-eco`` at commit 8a1731f: the patches
taken again for the head scan's context lines (revision B's lane netlist synthesizes to 13,801
cells), ``flow/lane/revision_b.tcl`` on lane-11's repaired database, the final stage and the views.
The script found the credit test as on lane-10 and made the same edit::

   revision B: zero test of 8 low and 8 high inputs, 4 mixed gates
   revision B: full_cell_credit_reg on clknet_leaf_14_clock_regs ahead of read_length[1]_reg in its chain
   revision_b: 8 cells added, 4 removed, 0 moved, 0 resized, 1 flops added
   revision B: wires of 19 nets removed
   revision_b: setup WNS 31.7 ps, TNS 0.0 ps, 15463 cells, 17.0% SLVT
   revision_b: hold WNS 8.3 ps, TNS 0.0 ps
   revision B: done at 601 s

The router's violations went 73, 3 and 0 (eco-3: 79, 11, 1 and 0). The removed gates are
``_22522_`` to ``_22525_``, which ``signoff/lane_eco.toml`` now lists beside the new flop.

``signoff run signoff/lane_eco.toml -j 3 --record`` gave SIGNOFF FAIL: 27 checks passed, among them
``frozen`` (the tree, placement, pins and outline of lane-11 but for the listed cells), ``equiv``,
``gatesim``, ``mutants``, DRC and LVS. It carries lane-11's two misses: ``electrical`` with 9 slews
over 320 ps at SS (worst 386.1 ps on ``_22861_/A``, lane-11: 6) and the same load of 23.6 fF, and
``clocks`` at 99.2 ps on ``g_word[58].amount[17]`` (13 of 2,928 pins over 60 ps). Setup is +31.7
ps and hold +5.4 ps at sign-off, power 10.20 mW.
