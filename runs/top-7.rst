Top without the elig_arb balance, and the cause of the register tree's split
=========================================================================

Run ``top-7`` rebuilt both levels on a new machine from an empty build folder with ``make lane`` and
``make mcs`` at commit 7a50af4 (RTL of ce17f12). Its flow is top-6's with the tree stage's balance
of ``elig_arb`` taken out (``skew_balance_pattern`` empty): in top-6 that balance cost 85 ps of setup
at the tree and 1,781 buffers, and its 27 ps of spread read 91 ps again on global routes.

Lane
----

The lane rebuilt to the same databases and views as ``lane-5`` (insertion delay 154.4 ps late and
132.4 ps early). ``signoff run signoff/lane.toml --record -j 4`` gave SIGNOFF PASS (27 checks,
setup +33.8 ps, hold +6.3 ps, 10.133 mW). ``make revb lane-eco`` then rebuilt revision B's lane and
``signoff run signoff/lane_eco.toml -j 4`` gave SIGNOFF PASS (30 checks, setup +33.8 ps, hold
+6.3 ps, 12,229 cells at synthesis, 10.138 mW).

Top: placement, tree and global route
-------------------------------------

::

   synth: 66520 cells, 14.8% SLVT
   place: setup WNS -119.8 ps, TNS -1243.5 ps, 69691 cells, 14.8% SLVT
   cts: core_clk tree of 1112 ungated buffers
   cts: 57 clock gates more than 20 ps ahead of their enables' registers, 0 behind
   cts: clock arrival spread over 4613 registers u_elig_arb.*: 72.2 ps late, 46.2 ps early
   cts: lanes -15.7 to +13.6 ps against the top's mean register arrival (399.6 ps)
   cts: setup WNS -118.4 ps, TNS -759.5 ps, 73110 cells, 14.5% SLVT
   cts: hold WNS 10.0 ps, TNS 0.0 ps
   global_route_before_repair: setup WNS -215.5 ps, TNS -117737.4 ps
   global_route_setup_repair: setup WNS -80.1 ps, TNS -5492.4 ps
   global_route: setup WNS -103.1 ps, TNS -5823.1 ps
   global_route: hold WNS 8.7 ps, TNS 0.0 ps
   Design area 42322 um^2 87% utilization, 74145 cells

The global-route stage inserted 525 buffers in its first electrical repair, 116 in the setup repair
(with 697 cells resized, 475 of them by threshold voltage), 315 hold buffers on 275 endpoints, and
73 in the second electrical repair. No gcell overflowed.

Detailed route
--------------

::

   iteration 0: 61219 violations (top-5: 46647)
   iteration 1: 27108
   iteration 5: 1998 ... iteration 13: 280, 14: 230, 15: 227 (13 min 58 s for the last)

The router did not converge: after 15 iterations and 1 h 35 min on twelve threads (24.0 GB peak)
the count stood at 227, and each iteration took longer than the one before. It was stopped there, to
give the cores to top-8, and no routed database was saved. Where the 227 violations lay was not read
(the router writes its report only at its end). Against top-5, which converged in five iterations,
this build carries the global-route stage's 315 hold buffers and its second electrical repair (73
buffers), and had 14,572 more violations in the first iteration; which cells hold the router is not
known.

Cause of the register tree's split
----------------------------------

The registers' clock arrivals after the tree stage (late, SS) fell into clusters about 30 ps apart:
3,873 registers at 380 to 400 ps, 4,267 at 410 to 430 ps, and 1,251 at 440 to 450 ps. A copy of the
tree stage on this run's placement (not in the flow) reported the mean arrival of the ungated
``core_clk`` registers below each of the first trunk nets after each step:

.. list-table::
   :header-rows: 1

   * - after
     - below ``clkbuf_1_0_0_core_clk_regs``
     - below ``clkbuf_1_1_0_core_clk_regs``
     - 1,280 gated registers below ``clkbuf_1_1_0_core_clk``
   * - the tree builder
     - 387.8 ps (4,210 registers)
     - 386.9 ps (4,182)
     - 382.7 ps (1,360)
   * - clock-gate retiming
     - 389.5 ps
     - 386.9 ps
     - 422.6 ps
   * - SRAM taps
     - 390.1 ps
     - 389.1 ps
     - 422.6 ps
   * - lane taps
     - 390.1 ps
     - 420.6 ps
     - 440.8 ps

The tree builder balanced the two halves of the register tree within 1 ps. The clock-gate retiming
moved the 57 gates of ``u_cfg_regs`` later on purpose, onto their enables' registers. The lane taps
then hung lanes 3, 6 and 7 on the first-level trunk net ``clknet_1_1_0_core_clk_regs``, whose only
load had been one buffer, by wires of up to 100 um, and the 4,182 registers below it arrived 31.5 ps
later. The worst path after the tree, from ``u_elig_arb.g_class[6].u_round_robin.last_winner[23]_reg``
to ``u_elig_arb.g_class[7].u_round_robin.granted_last_reg`` (-118.4 ps), launched through that net
at 451.6 ps and captured on the other half at 364.3 ps: 87 ps of skew, against a data path of
1,085 ps. top-8 hangs every tap through an isolation buffer beside its tree net's driver.

A fifth attempt at the spread: every register of the core clock on one arrival
-------------------------------------------------------------------------------

A copy of the tree stage on this run's placement (not in the flow) delayed the early leaves of all
9,992 ``core_clk`` registers of the top (1,153 leaf buffers) to one fixed target, the 95th
percentile of the leaves' mean arrivals, tapped the SRAMs and lanes again, and balanced once more:

::

   trial balance round 0: 1153 leaves, registers 382.3 to 466.8 ps, target 444.4 ps, 997 early
   trial balance round 3: 1153 leaves, registers 436.2 to 467.3 ps, target 444.4 ps, 0 early
   trial balance round 0: 1153 leaves, registers 396.0 to 477.8 ps, target 470.3 ps, 972 early
   trial balance round 2: 1153 leaves, registers 446.2 to 488.2 ps, target 470.3 ps, 135 early
   clock arrival spread over 4613 registers u_elig_arb.*: 40.7 ps late, 21.6 ps early
   lanes -28.2 to -17.3 ps against the top's mean; SRAM leads 41.6 to 90.8 ps
   cts: setup WNS -158.9 ps, TNS -1072.6 ps, 77103 cells, 13.8% SLVT
   Design area 42546 um^2 88% utilization.

It took 3,168 delay buffers, left ``elig_arb`` at 40.7 ps, and read setup 40.5 ps worse than the
flow's tree after the same repair: the re-taps moved the mean again, so the second balance chased a
new target and the lanes and SRAMs ended early against it. Its global route was started and
stopped to free the cores; the attempt was judged at the tree stage.
