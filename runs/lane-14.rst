Trial lane-14: clock leaves split in the repair stage's ECO (not in the flow)
============================================================================

lane-14 repeated lane-13's repair stage with one more step in its electrical ECO session: the
register leaves with a clock pin over 57 ps at TT on the extracted wires (the specification's
60 ps less 5%) were split by ``split_clock_leaves`` of ``flow/analysis/clock_leaves.tcl`` into
groups of at most 20 um, each group away from the leaf buffer on a copy of it. The session loads
TT beside SS and FF for this. The change is kept as ``flow/analysis/lane-14-clock-split.patch``
(against commit 7056381); the flow does not run it. lane-9 had split leaves in the edit session,
which reroutes on fresh global routes; this trial used the ECO pattern that routed lane-13's
electrical repair and revision B's ECOs in a few iterations.

::

   repair clock: 5 register leaves over 57.0 ps at TT
   repair clock: 6 leaf buffers added to clknet_2_1__leaf_u_credit_pending.g_word\[58\].gated_clock,
     clknet_2_3__leaf_u_credit_pending.g_word\[57\].gated_clock, ...g_word\[48\]..., ...g_word\[23\]...,
     ...g_word\[18\]...
   repair electrical: 7 cells added, 0 removed, 0 moved, 2 resized
   repair electrical: wires of 15 nets removed

The leaves are the five of words 18, 23, 48, 57 and 58, with 14 clock pins over 57 ps at TT on
lane-13's extracted wires (99.2 ps worst). The ECO route held 4,754, 2,449, 1,964, 1,629, 1,497 and
1,340 violations after its first six iterations, then stopped with DRT-1231 on
``u_credit_pending.g_word[22].amount[11]_reg/D``; the next session started again at 4,761 and the
run was stopped. The first iteration's violations lay on every layer from M2 to M6 (shorts 449,
476, 440, 298 and 103), against 315 in all for lane-13's ECO without the split. Six cells on the
clock leaves cost the router about fifteen times what three signal cells did; the cause was not
found. This is the sixth attempt at the lane's clock slew; the figure stays lane-13's 99.2 ps.
