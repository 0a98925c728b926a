First synthesis and the bank count
==================================

The first synthesis of the whole block (flow ``make synth``, Yosys 0.69 with ``read_slang``, ABC
mapping for delay at SS, LVT flops, RVT and SLVT logic) ran on the RTL of 16:52, after commit
b71ae45, with ``NUM_BANKS`` at 8.

::

   105929 1.71E+04 cells
   Chip area for module '\mcs_top': 17128.987300

The count is about twice the plan's estimate of 50,000 cells. A per-unit synthesis of the same
RTL with Yosys's generic gates split it roughly as follows.

.. list-table::
   :header-rows: 1

   * - unit
     - share
   * - eight update lanes
     - about 45%
   * - ``elig_arb`` (576 queues, 4,100 flops)
     - about 25%
   * - ``fanout`` (32 carry-save token counters, copy serializers)
     - about 20%
   * - the rest
     - about 10%

The flop count (17,640 before scan) is twice the plan's 8,000. The specification's cell figure
for sign-off is 100,000, with 1.5 times that allowed in the synthesized netlist.

``NUM_BANKS`` was kept at 8. Four banks would take the four lanes to 128 words each, which saves
little at the lanes' size of that RTL (7,300 cells a lane at 4 banks against 6,100 at 8) and would
limit copies to four a cycle, while the specification's goal ``bench_copies_per_cycle_x100`` asks
for 800. Neither setting comes near 50,000 cells, so the choice follows the goal.

Not checked in this run: placement, timing after placement, and the size of the lanes after the
per-word pending credit sums were added (see ``pending-credit-sums.rst``).
