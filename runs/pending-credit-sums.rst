Pending credit sums
===================

The testbench's sustained workload reached a grant rate of 69 to 73 against the goal of 100. In
its third phase all unicast traffic goes to lane 0 (destinations 0, 8, ..., 56 of every class,
64 bank words) and the north port delivers a credit for those queues every ``fab_clk`` cycle:

::

   workload phases, grants of 2500 cycles: 2500 / 2159 / 553
   FIGURE grant_rate_pct 69

Lane 0 has one read-modify-write a cycle, and the charges alone take all of them. A credit had to
wait in the 8-entry merge buffer for the next charge of its word, which comes on average 32 cycles
later, so about 22 words held a credit at a time. The buffer overflowed, and each credit that did
not fit took a slot of its own and cost a grant. Credits whose queue had failed the credit test
waited behind the charges, so some queues starved for whole phases.

Each lane now keeps a 23-bit pending sum for every word of its bank, behind one clock gate a
word, and a credit whose queue fails the credit test goes ahead of charges (commit 9181907, review
row CR-1). The same commit made refreshes keep up with a saturated lane (review row CR-2).

.. list-table::
   :header-rows: 1

   * - figure
     - 8-entry merge buffer
     - pending sum per word
   * - bench runs passing (10 runs)
     - 7
     - 10
   * - ``grant_rate_pct`` (workload)
     - 69
     - 99
   * - lane 0 phase, grants of 2,500
     - 553
     - 2,495
   * - ``copies_per_cycle_x100`` (fanout)
     - not recorded
     - 800
   * - cells of one lane, unit synthesis
     - 6,686
     - 13,364
   * - synthesized cells, whole block
     - 105,929
     - 160,348

The bench figures are from ``tb/run_bench.sh`` on the RTL before and after the change. The grant
rate is 99 with the bench's first seed (7,461 of 7,500 grants) and 100 with seeds 2 to 9, so the
goal of 100 is still missed on the committed bench. The block's synthesized count of 160,348 is
over the 150,000 that the specification's cell figure allows (1.5 times 100,000), and
``mcs:size`` stands in the pending list with that figure. The pending sums take 1,472 flops and two
64-way read multiplexers of 23 bits in each lane. Narrower sums with an own slot on overflow, or
a shared associative store of about 32 entries, are the candidates for the area.
