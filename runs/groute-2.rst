Three fixes from route-5's sign-off, tried up to the router
===========================================================

Run ``groute-2`` tried three changes that ``route-5``'s sign-off report called for, on copies of
the flow in build folders of their own, beside ``route-6``, and judged them at the placed or
scan-swapped database, after the tree, after global route and after the router's first
iteration. None of them is in the build of
``route-6``, which was started first from commit 3db7216. The flow of commit e3c500a holds all
three; the run's last chain (synthesis to detailed route) ran that flow, by hand, stage by
stage, on the stages' own thread counts, from an empty folder.

Synthesis without register folding (commit 19607c5)
---------------------------------------------------

Sign-off's rtl check of ``route-5`` left 4,803 registers and the banks' 48 read-address inputs
unmatched, and 204 registers of the RTL and 135 of the netlist without a partner. The same check
(``signoff run --only rtl`` on a copy of ``signoff/mcs.toml`` whose ``odb`` is ``route-6``'s
placed database) gave the same picture in 1,108 s. 48 flip-flops of the synthesized netlist carry
no name (``_273155_`` to ``_273202_``); a Yosys probe of the synthesis script, stopped before
``dfflibmap``, lists them as ``$auto$ff.cc:337:slice`` cells left nameless after ``rename -wire``,
and their outputs reach ``head_charge_round`` of each lane, six a lane: ``synth``'s
``memory_dff`` had folded those registers into the read ports of the charge queues' entry arrays,
and memory mapping built them again without the RTL's names, so the comparison could not pair them
or anything that they feed.

``synth -nordff`` keeps registers out of the read ports. Its synthesis, floorplan and scan swap,
then the same check on the scan-swapped database::

   synth: 156168 cells, 13.3% SLVT
   scan swap: 31502 flops swapped, 20 synchronizer flops and 9 async-clear flops kept
   PASS  rtl          7 of 7 items passed, 714 s
           note: not a full proof: 5 of 96747 compare points rest on 20000 random cycles
           (u_fanout.total_copies[3], u_fanout.total_copies[4], u_fanout.total_copies[5] and 2 more)
   PASS  size         2 of 2 items passed, 35 s (synth_cells 156,170)

No flip-flop of the new netlist is nameless. The five points that rest on random cycles are
listed here as the check's own note: they are not proved.

The credit FIFO's crossing entry (commit 889dd10)
-------------------------------------------------

``signoff run --only crossings`` on ``route-6``'s placed database repeated ``route-5``'s three
failures. Its ``crossings/crossings.tsv`` names the ten unlisted crossings: the write pointer's
five Gray bits leave registers that synthesis named after the synchronizer's input
(``u_write_pointer_sync.data_in[*]_reg``), and the read pointer's top Gray bit leaves
``read_binary[4]_reg``, with which it was merged, being equal in Gray code; ``read_gray[0..3]_reg``
did not match the entry's bare name ``read_gray`` either. With the entry naming those registers
(``signoff/mcs.toml``), crossings passed 7 of 7 on the same database (273 s), and again on the
scan-swapped database of the ``-nordff`` synthesis (288 s). The qualified entry of the FIFO's
storage passes with it, since its read enable now follows from a listed synchroniser.

Tie cells and input buffers (commit e3c500a)
-----------------------------------------------------------

Synthesis maps every constant to one tie cell of each kind (``hilomap -singleton``). The tie-high
net reached 526 pins across the die, the banks' write masks and the fab reset synchronizers' D and
SETN pins among them, and sign-off read 15.25 ns of slew at those D pins. The place stage now runs
``repair_tie_fanout`` for both tie cells before its repair, which gave each load its own tie cell::

   [INFO RSZ-0042] Inserted 525 tie TIEHIx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 33 tie TIELOx1_ASAP7_75t_L instances.

Sign-off's electrical check wants a buffer at each switching port, and found none at
``fab_rst_n`` and ``scan_in[0]``. The place stage now puts a BUFx2 at the pin of ``fab_rst_n``
and of each ``scan_in`` port (``input buffers: 10``); the data inputs keep their straight path to
their port registers, as the port budgets assume.

A first trial of these two on the old synthesis (the stitched database of ``route-6``, placed
again) placed with setup at -17.8 ps, as before, and its tree ended at setup -32.2 ps, hold
-54.0 ps and an ``elig_arb`` spread of 41.0 ps, against -17.8, -45.8 and 34.0 ps without them.

The three together, synthesis to global route
---------------------------------------------

The flow of e3c500a, stage by stage::

   synth: 156168 cells, 13.3% SLVT
   floorplan: cells 21810.7 um2, macros 3370.8 um2, core 311.202 x 155.520 um
   scan stitch: 9 chains, lengths 3868/3869/3868/3869/3868/3869/3868/3869 (core_clk) and 554 (fab_clk), 48229 um of SI wire
   place: setup WNS -12.6 ps, TNS -23.9 ps, 162301 cells, 13.2% SLVT
   [INFO DPL-0022] HPWL after           1089365.7 u
   cts: clock pin slew at TT at most 61.2 ps (token_limit[567]_reg/CLK)
   cts: clock arrival spread over 4613 registers u_elig_arb.*: 18.7 ps late, 9.7 ps early
   cts: setup WNS -43.7 ps, TNS -253.9 ps, 181985 cells, 12.4% SLVT
   cts: hold WNS -41.0 ps, TNS -6716.2 ps
   M2              993733        588537           59.22%             0 /  0 /  0
   M3             1586892        917967           57.85%             0 /  0 /  0
   M4             1361931        591104           43.40%             0 /  0 /  0
   M5             1208341        272749           22.57%             0 /  0 /  0
   M6              915224        160730           17.56%             0 /  0 /  0
   M7              807853         24134            2.99%             0 /  0 /  0
   Total          6873974       2555221           37.17%             0 /  0 /  0
   global_route_before_repair: setup WNS -152.7 ps, TNS -10155.4 ps, 181985 cells, 12.4% SLVT
   global_route_setup_repair: setup WNS -40.0 ps, TNS -407.1 ps, 182242 cells, 12.7% SLVT
   global_route: setup WNS -40.0 ps, TNS -410.1 ps, 182242 cells, 12.7% SLVT
   global_route: hold WNS -160.1 ps, TNS -15457.5 ps

Against ``route-6`` (and ``route-5``), whose stages gave 155,766 cells, HPWL 1,231,002 um after
placement, a tree with setup -17.8 ps, hold -45.8 ps and a 34.0 ps ``elig_arb`` spread, and at
global route setup -240.2 ps before repair and -54.3 ps (TNS -4,304.8 ps) after it, hold
-81.0 ps and 2,907,295 units of routing demand:

- wirelength after placement is 11.5% shorter, and global-route demand 12% lower, with M2 at
  59% against 66%; there is no overflow;
- setup at global route is -40.0 ps with a tenth of the TNS, before the same bounded repair;
- the ``elig_arb`` spread on placement estimates is 18.7 ps, inside DR-10's 25 ps; it has not
  been read on routed parasitics;
- hold at global route is worse, -160.1 ps: the worst path is a scan shift path from
  ``token_limit[69]_reg`` to ``token_limit[294]_reg/SI`` whose capture clock arrives at 614.5 ps
  against a launch at 362.3 ps. A clock arrival 250 ps late at one register is a fault of the tree,
  not of the data path, and is the first thing to read before this flow is routed.

The capture clock of that path, read again on the global-route database with ``report_checks
-format full_clock_expanded`` at SS, shortened::

   40.9  264.7 ^ clkbuf_4_7_0_core_clk/Y (BUFx12_ASAP7_75t_L)
   56.0  320.7 ^ clkbuf_leaf_54_core_clk/Y (BUFx8_ASAP7_75t_L)
  105.5  426.2 ^ u_cfg_regs.g_fanout_class[12].u_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
   82.9  509.1 ^ clkbuf_0_u_cfg_regs.g_fanout_class[12].gated_clock/Y (BUFx12_ASAP7_75t_L)
   36.2  545.3 ^ clkbuf_2_3__f_u_cfg_regs.g_fanout_class[12].gated_clock/Y (BUFx12_ASAP7_75t_L)
   69.2  614.5 ^ token_limit[294]_reg/CLK (SDFHx1_ASAP7_75t_L)

The launch side passes a sibling gate (``g_fanout_class[2]``) in 25.6 ps. The gate of class 12, an
ICGx1, drives a long wire to the root buffer of its subtree (105.5 ps), and its leaf wire takes
69.2 ps more: the registers of one class's token limits lie far from their gate. A larger gate
cell, or the gate placed among its registers, is the fix to try.

The core is 0.378 um wider than before (311.202 um against 310.824 um), since the floorplan sizes
the core from the synthesized cell area at 52%, and that area grew by 63.4 um2; the die is then
313.362 x 157.680 um.

Detailed route
--------------

Once ``route-6``'s router had ended, the route stage of the same flow ran on this chain's
global-route database (twelve threads, jemalloc, 23:33 to 00:38, beside the end of
``route-6``'s sign-off and a CI run)::

   [INFO DRT-0199]   Number of violations = 97823.
   [INFO DRT-0267] cpu time = 10:38:14, elapsed time = 00:59:17, memory = 3948.90 (MB), peak = 47671.56 (MB)
   Total wire length = 1496903 um.
   Total number of vias = 2374719.
   route: 97823 DRC violations
   [INFO ANT-0002] Found 0 net violations.

Against ``route-6``: 97,823 violations after the first iteration against 120,902 (19% fewer),
1,496,903 um of wire against 1,684,505, 2,374,719 vias against 2,549,683, in 59 minutes against
79. M2 still leads (eolKeepOut 27,231, shorts 7,898, rechecks 10,565). ``flow/lib/drc_bins.py``
reads 50,892 markers in the router's report, again a few hundred in nearly every 20 um bin, with
the worst bin at (100, 100) um (2,568). The database was saved and is the build folder's
``route.odb`` for the next ``make signoff``; the final stage and a sign-off run of it have not
been made.
