First placements of the top with eight lanes
============================================

Runs ``top-1`` to ``top-3`` took the top level through placement, each against lane views written
from the lane's placement or tree stage, on the floorplan of the plan (lanes in two rows of four,
centre band 44.28 um tall). Each run changed one thing that the one before it showed.

::

   top-1 synth: 66269 cells, 13.6% SLVT
   top-1 floorplan: die 313.362 x 157.680 um, cells 8396.9 um2, macros and lanes 31965.4 um2
   top-1 scan stitch: 9 chains, top flops 1242/1242/1242/1242/1241/1241/1241/1241 after each lane (core_clk) and 554 (fab_clk)
   top-1 place: setup WNS -109.1 ps, TNS -2346.9 ps, 69035 cells, 14.8% SLVT
   top-2 place: setup WNS -121.3 ps, TNS -5650.0 ps, 69458 cells, 14.9% SLVT
   top-3 place: setup WNS -56.9 ps, TNS -3719.7 ps, 69673 cells, 14.7% SLVT

The head-state write
--------------------

In ``top-1`` the worst paths ran from the west port register through the head-write decode to the
write-mask pins of the unicast head-state arrays: one decoded signal drove 192 mask pins along the
100 um head-state column in the W1 cycle, through a chain of slew buffers. The arrays are now
written from registers one edge later (W2), which the pipeline allows because the first read of a
new head is two edges after its head-valid flag is set (commit after e1c06b4's merge, bench
``test=latency`` still 6 cycles). A first version with one half-select register read -585.7 ps in a
scratch placement, because repair strung about forty BUFx3 in series, one for each mask pin. Each
unicast array then got its own half-select register, loaded only by its own writes, and the
multicast array a constant mask (``top-2``, -121.3 ps). ``top-2`` still showed about thirty
buffers in series along one array's 32 mask pins:

::

   0.0  ^ head_uc_write_mask[32]_reg/CLK (SDFHx1_ASAP7_75t_L)
   66.7 v head_uc_write_mask[32]_reg/QN
   ...  ^ load_slew1914/Y (BUFx3_ASAP7_75t_SL) ... load_slew1891/Y (BUFx3_ASAP7_75t_SL)
   1149.3 v u_head_uc0.u_macro/wmask_in[32] (fakeregfile_128x64)

A scratch run of ``repair_design`` with a fanout limit of 12 built a tree on that net instead, with
245.8 ps of slack, so every stage now sets that limit (``top-3``). Gain buffering
(``repair_design -buffer_gain``) was tried too and left -1,033.7 ps, since it buffered the
arbitration loop as well; it was not kept.

What remains in ``top-3`` is the arbitration loop of ``elig_arb``, from a round-robin pointer to
the class's ``granted_last`` register, 1,096.4 ps of arrival at SS on placement estimates and
ideal clocks (-56.9 ps), against -17.8 ps for the flat block's placement (``place-8``). Not checked
here: any timing after the tree, hold, routing.
