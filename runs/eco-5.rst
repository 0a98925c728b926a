Revision B's lane ECO on lane-13
================================

Run ``eco-5`` applied revision B to lane-13 with ``make lane-eco`` at commit b77243b: revision B's
patched RTL (13,801 cells at synthesis, as in eco-4), ``flow/lane/revision_b.tcl`` on lane-13's
repaired database, the final stage and the views. The script found the credit test as before and
made the same edit, at the same cells::

   revision_b_before: setup WNS 31.6 ps, TNS 0.0 ps, 15460 cells, 17.0% SLVT
   revision B: zero test of 8 low and 8 high inputs, 4 mixed gates
   revision B: full_cell_credit_reg on clknet_leaf_14_clock_regs ahead of read_length[1]_reg in its chain
   revision_b: 8 cells added, 4 removed, 0 moved, 0 resized, 1 flops added
   revision B: wires of 19 nets removed
   revision_b: setup WNS 31.4 ps, TNS 0.0 ps, 15464 cells, 17.0% SLVT
   revision_b: hold WNS 8.2 ps, TNS 0.0 ps
   revision B: done at 335 s

The router's violations went 81, 3 and 0 (eco-4: 73, 3, 0).

``signoff run signoff/lane_eco.toml -j 4 --record`` gave SIGNOFF OPEN: 28 checks passed, among
them ``frozen`` (lane-13's tree, placement, pins and outline but for the listed cells),
``electrical`` (no pin over a limit at any corner; eco-4 had 9 slews over), ``equiv``,
``gatesim``, ``mutants`` (26 of 30, 17 of 20), DRC and LVS. ``clocks`` stays open on lane-13's
clock slew, 99.2 ps at TT on ``g_word[58].amount[17]`` (13 of 2,928 pins over 60 ps), which the
ECO leaves as it found it (pending row lane_eco:clocks). Setup is +31.4 ps and hold +5.4 ps at
sign-off, power 10.20 mW.
