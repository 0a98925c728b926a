Tap buffers at the tap net's nearest pin (rejected)
===================================================

Run ``cts-5`` tried one change to the tree's tap step against ``cts-6``, a repeat of ``cts-4`` on
the same placed database, and the two were judged at global route. The change was not kept: the
tree of ``cts-6``, from the committed script, went on to routing (``route-2``).

The placement came from ``make place`` in an empty build folder with the files of commit c8a18a9
(RTL 9a0233a).
It repeated ``place-8`` to the figure: ``place: setup WNS -17.8 ps, TNS -17.8 ps, 161631 cells,
14.8% SLVT``. Both tree runs started from that database at the same time, each on eight threads:
``cts-5`` under ``make cts`` with the changed script, ``cts-6`` in a second folder with
the script of commit c8a18a9. Global routing then ran on both, with the stage of that commit.

The change
----------

``route-1`` had shown the tap buffers of the clock gates and macros standing at the instance they
clock, with a wire of up to 100 um back to the tree net they hang on; on global-route parasitics
that wire made every other sink of the tree net 43 to 57 ps late. The change put each tap buffer at
the pin of the tree net nearest its instance instead, so that the buffer, not the tree buffer,
drives the long wire, and chose the tap with that pin's distance. It touched both tap steps: the
clock gates' retiming and the macro taps.

Results
-------

The stage's own lines, ``cts-5`` first, then ``cts-6``:

::

   cts-5:
   cts: clock gate tap round 1, 35 moved, 13 still off by more than 20 ps
   cts: clock pin slew at TT at most 311.0 ps (u_head_mc.u_macro/rclk)
   cts: clock arrival spread over 4613 registers u_elig_arb.*: 18.8 ps late, 10.1 ps early
   cts: macro u_head_mc.u_macro, late 426.3 ps against 455.0 ps (lead 28.7), early 268.6 ps against 234.5 ps (lead -34.1), 111 registers, hold buffers on 61 inputs, at most 3 an input
   cts: setup WNS -26.2 ps, TNS -186.0 ps, 182197 cells, 13.4% SLVT
   cts: hold WNS -42.6 ps, TNS -12214.3 ps
   global_route_before_repair: setup WNS -311.4 ps, TNS -210919.2 ps, 182197 cells, 13.4% SLVT
   global_route: setup WNS -168.3 ps, TNS -87400.0 ps, 182751 cells, 13.4% SLVT
   global_route: hold WNS -165.3 ps, TNS -31059.7 ps

   cts-6:
   cts: clock gate tap round 1, 35 moved, 22 still off by more than 20 ps
   cts: clock gate tap round 2, 22 moved, 0 still off by more than 20 ps
   cts: clock pin slew at TT at most 62.4 ps (g_lane[0].u_lane.credit_staged_amount[9]_reg/CLK)
   cts: clock arrival spread over 4613 registers u_elig_arb.*: 34.0 ps late, 19.4 ps early
   cts: setup WNS -17.8 ps, TNS -46.1 ps, 181348 cells, 13.5% SLVT
   cts: hold WNS -45.8 ps, TNS -8689.9 ps
   global_route_before_repair: setup WNS -240.2 ps, TNS -128221.8 ps, 181348 cells, 13.5% SLVT
   global_route: setup WNS -124.9 ps, TNS -62372.4 ps, 181865 cells, 13.5% SLVT
   global_route: hold WNS -81.0 ps, TNS -18031.4 ps

``cts-6`` gave the same tree figures as ``cts-4`` (seven cells more after hold
repair: 12,717 hold buffers against 12,710). Its global route needed thirteen extra iterations and
ended with no overflow; it read -240.2 ps before the electrical repair where ``route-1`` read
-396.0 ps on the same tree, so the router's result differs between runs of the same database.

Diagnosis
---------

On placement estimates the change halved the clock spread inside ``elig_arb`` (18.8 ps against
34.0, inside the 25 ps of DR-10) and let every clock gate land in one round. It failed on the
macros. Their clock pins stand on the macros' west edges, and the nearest pin of any tree net lay
up to 91 um away: for ``u_head_mc`` the tap buffer stood at (100.9, 91.8) um and drove a wire to
the pin at (9.5, 90.6) um. That wire is now behind a BUFx12 instead of a tree buffer, and it gave
311 ps of slew at TT on ``u_head_mc.u_macro/rclk``. Because the wire's delay does not shrink at
FF as the cells' does, the macros' early leads became negative (down to -34.1 ps): the macros are
clocked after their launching registers at FF, and hold repair put buffers on 61 inputs of
``u_head_mc`` (up to three on one input) and on 36 to 69 inputs of six deficit banks. On
global-route parasitics the run was 43 ps worse in setup and 84 ps worse in hold than ``cts-6``.

What follows: the macro taps keep their buffers beside the macro; a tap for a macro or a clock
gate should be taken only from tree nets that pass within a short distance of it (a tree net of its
own if none does), so that no long wire hangs on either side of the tap buffer. The ``elig_arb``
spread on global-route parasitics was measured on both databases at SS alone, with a script that
reads each saved global route (parasitics from the routes, SDC read after the tree):

::

   cts-6:
   grt: elig_arb late arrival spread 57.8 ps over 4613 registers
   grt: register late arrival min 263.9, 2% 447.3, median 478.8, 98% 516.1, max 533.4 ps
   grt: u_head_mc.u_macro/rclk late arrival 435.3 ps
   grt: g_lane[2].u_lane.g_bank.u_bank.u_macro/rclk late arrival 425.7 ps
   cts-5:
   grt: elig_arb late arrival spread 47.6 ps over 4613 registers
   grt: register late arrival min 264.4, 2% 446.3, median 477.3, 98% 505.1, max 595.7 ps
   grt: u_head_mc.u_macro/rclk late arrival 466.4 ps
   grt: g_lane[2].u_lane.g_bank.u_bank.u_macro/rclk late arrival 358.8 ps

On routed wires neither tree keeps ``elig_arb`` within 25 ps (57.8 and 47.6 ps), so the gate taps
alone do not carry the placement figure over. The macros of ``cts-5`` land anywhere from 11 to
119 ps ahead of the median register; those of ``cts-6`` stay 40 to 53 ps ahead, as planned.

The worst setup path of ``cts-6`` on global-route parasitics (-124.9 ps) runs from a lane's
``credit_staged_select`` register, behind the lane's credit clock gate and clocked at 476.0 ps,
to a ``write_amount`` register of the pending sums on the free tree, clocked at 413.4 ps: 62.6 ps
of skew against the path, on top of 1,113 ps from clock pin to D: 172.5 ps of clock to output on
the register's loaded QN, 97 ps in a synthesis buffer, a select tree of AND4 and AND5 cells
(about 280 ps) and a carry chain of eight MAJx2 cells (228 ps) into the pending sum. The next
changes are in the tree (a gated branch clocked later than the free registers it feeds) and in
the mapping of that select and carry.
