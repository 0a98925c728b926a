First clock tree of the top with eight lanes
============================================

Run ``top-cts-1`` built the top's tree on the placement of ``top-3`` (flow of commit 9cd825b),
against lane views written from the lane's tree stage, whose insertion delay read 193.6 ps late at
SS. The SRAM and lane clock pins were taken off the clock net before the tree was built and hung on
the register tree after it.

::

   cts: core_clk tree of 1113 ungated buffers
   cts: fab_clk tree of 71 ungated buffers
   cts: 49 clock gates more than 20 ps ahead of their enables' registers, 0 behind
   cts: lane clock target 192.7 ps, lane insertion delay 193.6 ps
   cts: clock pin slew at TT at most 43.1 ps (u_head_uc1.u_macro/rclk)
   cts: clock arrival spread over 4613 registers u_elig_arb.*: 71.8 ps late, 42.9 ps early
   cts: macro u_head_uc0.u_macro, late 378.2 ps against 433.3 ps (lead 55.2), ... hold buffers on 0 inputs
   cts: macro u_head_mc.u_macro, late 372.3 ps against 432.4 ps (lead 60.1), ... hold buffers on 8 inputs, at most 1 an input
   cts: lane g_lane\[3\].u_lane registers at 450.0 ps against the top's 417.9 ps (+32.1)
   cts: lane g_lane\[1\].u_lane registers at 383.9 ps against the top's 417.9 ps (-34.0)
   [INFO RSZ-0032] Inserted 1016 hold buffers.
   cts: setup WNS -61.1 ps, TNS -402.2 ps, 73097 cells, 14.3% SLVT
   cts: hold WNS 10.0 ps, TNS 0.0 ps

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - design
     - hold buffers after the tree
     - run
   * - flat block, chains in placement order
     - 12,710
     - ``cts-4``
   * - top, chains by clock-gate leaf
     - 1,016
     - ``top-cts-1``
   * - one lane, its segment by clock-gate leaf
     - 258 (2,064 for eight)
     - ``lane-1``

The hierarchy, the scan order by clock-gate leaf and the lane clock taps took the hold buffers from
12,710 to 3,080, counting each lane's eight times. The two are not one experiment: the scan order
was not tried on the flat block.

Lane clocks
-----------

Each lane's clock pin was tapped where the tree arrives at the top's mean register arrival less
the lane's insertion delay. The taps search tree nets near each lane's pin, and the eastern lanes
found none early enough: the lanes' registers land from -34.0 to +32.1 ps of the top's mean.
Upper tree nets reach the eastern lanes only with a long wire, which the tap search does not try.

Open
----

The ``elig_arb`` spread is 71.8 ps against 25 ps (DR-10), worse than the flat block's 34.0 ps on
placement estimates, and the worst setup path is still the arbitration loop. Not checked here:
timing on routed parasitics, the flat timing of both levels, the shift mode.
