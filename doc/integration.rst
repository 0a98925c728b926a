Integration
===========

Anyang-MCS is the dequeue scheduler of one ingress core, and the chip places one instance of
``mcs_top`` in each of its four cores. The block is built in the ASAP7 kit at 900 MHz on a die of
313.362 x 157.680 um. It holds eight hardened update lanes (``update_lane``, instances
``g_lane[0].u_lane`` to ``g_lane[7].u_lane``), which the hand-off delivers inside the top's layout
and as a netlist and parasitics of their own. This chapter gives what the chip needs to place,
power, clock, constrain and test the block. The ports' behaviour is specified in the interface
chapter.

Neither level has been routed yet. Figures below come from the runs named, and those that wait
for the routed runs are marked so.

Supply
------

The supply pins are the top's M7 straps, 29 for ``VDD`` and 29 for ``VSS``. They run south to
north over the whole core, from y = 1.071 to 156.609 um, and inside the block they land on the M6
straps of the lanes and of the top's own grid. The chip's grid must reach them from M8, which runs
west to east across them, since no supply pin lies on the die edge.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - layer
     - M7, straps running north to south
   * - width
     - 0.544 um
   * - pitch
     - 10.8 um for each net
   * - pair
     - each ``VSS`` strap has a ``VDD`` strap 0.544 um east of it
   * - first pair
     - ``VSS`` at x = 2.808 to 3.352 um, ``VDD`` at x = 3.896 to 4.440 um
   * - last pair
     - ``VSS`` at x = 305.208 to 305.752 um, ``VDD`` at x = 306.296 to 306.840 um

The block's static drop budget is 2% on each rail, 1.2% in the top and 0.8% in a lane, counted
from the M7 straps as ideal sources. The chip grid's own drop down to them comes on top of it. The
vias between M6 and M7 inside the block are placed at a 78 nm cut pitch to keep the deck's V6
spacing. The kit's platform gives M8 and M9 no resistance, so a drop analysis of the chip grid
needs values set for those layers.

Pins
----

Every signal pin lies on the die edge. The west port is on M6 in the centre band, the east port
on M6 opposite it, the north port on M5 above the group table, and the clocks, resets and scan
pins on M5 in the middle of the south edge. The Pin order chapter lists each pin with its edge,
layer and position.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - span along the edge (um)
   * - west
     - M6
     - ``west_data[63:0]``, ``west_ready``, ``west_valid``
     - y = 75.664 to 83.984
   * - north
     - M5
     - ``north_data[31:0]``, ``north_valid``
     - x = 155.388 to 159.996
   * - east
     - M6
     - ``east_data[47:0]``, ``east_valid``
     - y = 75.536 to 81.680
   * - south
     - M5
     - ``core_clk``, ``core_rst_n``, ``fab_clk``, ``fab_rst_n``, ``scan_en``, ``scan_in[8:0]``,
       ``scan_mode``, ``scan_out[8:0]``
     - x = 155.244 to 158.556

Clocks
------

Both clocks enter at the south edge on M5, ``core_clk`` at x = 155.244 um and ``fab_clk`` at
x = 155.532 um, and each drives one tree of its own. The port budgets count from the mean clock
arrival at the block's registers rather than from the clock pin, so the chip balances the
neighbours' clocks to that arrival. The block's Liberty models carry the tree's insertion delay as
their clock-tree arcs.

The table gives the figures of run ``top-cts-1``, the top's first tree on placement parasitics. In
run ``top-5``, whose top is routed, the mean register arrival after the tree was 409.9 ps late at SS
on placement parasitics.

.. list-table::
   :header-rows: 1

   * - clock
     - earliest sink, any corner
     - latest sink, any corner
     - mean register arrival, late at SS
   * - ``core_clk``
     - 195.1 ps at ``u_head_mc.u_macro/rclk``
     - 471.3 ps at ``token_limit[42]_reg/CLK``
     - 417.9 ps
   * - ``fab_clk``
     - 105.4 ps
     - 228.5 ps
     - not reported

The SRAM clock pins are clocked about 40 ps ahead of their launching registers, which is why the
earliest ``core_clk`` sink is a macro. Each lane's clock pin is hung on the top's tree at the top's
mean register arrival less the lane's insertion delay, read from the routed lane's views (154.4 ps
late at SS in ``lane-5``). In ``top-5`` the lanes' registers landed between 30.8 ps before and
5.7 ps before the top's mean after the tree.

The lane's tree stage reports more insertion delay than its views: 219.2 ps late at SS against
194.0 ps in views written from the same database, and 154.4 ps in the routed lane's views. Most of
the first difference is the driving cell that the lane's SDC puts on its clock port for its own
stages, which the views leave out (188.1 ps without it on the tree database of ``lane-5``). At the
top, the lane's clock pin is driven by the top's own tap buffer, whose delay the top's timing
counts.

Port timing
-----------

Every budget is taken from the mean clock arrival at the block's registers, with 5% on-chip
variation, and 33 ps of setup and 8 ps of hold uncertainty. An input delay is the time after that
arrival at which the input may still change. An output delay is the time that the receiver needs
before the next edge. The minimum delays are 0. The budgets of the west, east, north and scan
ports are the locked limits of the top's sign-off.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``shift``
     - driver or load
   * - ``west_valid``, ``west_data``
     - ``core_clk``
     - input 450 ps
     - input 450 ps
     - ``BUFx2_ASAP7_75t_R``
   * - ``west_ready``
     - ``core_clk``
     - output 450 ps
     - output 450 ps
     - 4 fF
   * - ``east_valid``, ``east_data``
     - ``core_clk``
     - output 560 ps
     - output 560 ps
     - 8 fF
   * - ``north_valid``, ``north_data``
     - ``fab_clk``
     - input 560 ps
     - input 560 ps
     - ``BUFx2_ASAP7_75t_R``
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``core_clk``
     - input and output 450 ps
     - input and output 2,000 ps
     - ``BUFx2_ASAP7_75t_R``, 4 fF
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``fab_clk``
     - input and output 450 ps
     - input and output 2,000 ps
     - ``BUFx2_ASAP7_75t_R``, 4 fF
   * - ``core_rst_n``, ``fab_rst_n``
     - asynchronous
     - at most 1,111 ps to every flop, no hold or removal check
     - the same
     - ``BUFx2_ASAP7_75t_R``
   * - ``scan_en``, ``scan_mode``
     - static
     - held at 0
     - held at 1
     - ``BUFx2_ASAP7_75t_R``
   * - ``core_clk``, ``fab_clk``
     -
     - periods of 1,111 ps and 1,250 ps
     - 10,000 ps each
     - ``BUFx4_ASAP7_75t_R``

The two clocks are asynchronous. Every path between them is bounded to 1,111 ps without clock
latency and has no hold check. The block's scan chains end on functional flops, so ``scan_out``
toggles in ``func``, and the chip holds ``scan_in`` steady outside shift.

Resets
------

Both resets are active low and asserted asynchronously. Each is released through a two-flop
synchronizer (``reset_sync``) in its own domain and is also synchronized into the other domain for
the credit FIFO. While ``scan_mode`` is 1 both synchronizers are bypassed and the reset ports act
directly.

.. list-table::
   :header-rows: 1

   * - port
     - synchronizers
     - release
   * - ``core_rst_n``
     - ``u_core_reset`` on ``core_clk``, ``u_credit_intake.u_core_reset_fab`` on ``fab_clk``
     - on the second rising ``core_clk`` edge after the port rises, and one edge later in each
       unit but ``grant_out``, which takes the synchronized reset directly
   * - ``fab_rst_n``
     - ``u_fab_reset`` on ``fab_clk``, ``u_credit_intake.u_fab_reset_core`` on ``core_clk``
     - on the second rising ``fab_clk`` edge after the port rises

``core_rst_n`` also clears ``west_ready`` at once, without a clock edge. After a core reset each
lane initializes its bank for 64 cycles, and ``west_ready`` rises once every bank is initialized.
The interface chapter's Resets section gives which north credits are dropped around either reset.
It also gives the edges that ``fab_clk`` must make during both resets, because the credit FIFO's
write side is reset only on ``fab_clk`` edges. The chip must not stop ``fab_clk`` outside those
limits, or the FIFO can apply old or random credits.

Scan
----

In ``shift`` the tester drives ``scan_en`` and ``scan_mode`` to 1 and both clocks at 10 ns. There
are eight chains on ``core_clk`` and one on ``fab_clk``, so no chain crosses a domain and none
needs a lockup latch. Each chain passes every flop's ``QN`` to the next flop's scan input, since
the kit's scan flop has no ``Q``, so the data is inverted at each flop. The reset synchronizers, the
clock-domain synchronizers and the ``west_ready`` flop are not scanned. The lengths are those of
the top's current stitched database and of the lane's segment in ``lane-3``.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - in and out
     - path
     - flops
   * - 0 to 7
     - ``core_clk``
     - ``scan_in[i]``, ``scan_out[i]``
     - the segment of lane i, then 1,247 of the top's flops (1,248 in chain 3)
     - 3,890 (3,891 in chain 3)
   * - 8
     - ``fab_clk``
     - ``scan_in[8]``, ``scan_out[8]``
     - the top's ``fab_clk`` flops
     - 554

Each lane's segment holds its 2,643 flops between its own ``scan_in`` and ``scan_out`` pins,
ordered by clock-gate leaf. The top's flops are split into eight equal shares by position, and
each share follows the lane nearest to it.

Revision B
----------

Revision B changes only logic behind the existing ports, so its pins, supply and constraints are
those of revision A. Bit 1 of the global control register (address ``0x0880``) becomes the
full-cell credit bit, reset to 0, which revision A reserves and ignores. While it is 1, a unicast
queue is eligible only when its credit balance is 256 bytes or more, instead of above zero. The
top drives each lane's ``spare_in`` pin from the bit, which revision A ties low, and each lane
registers it once more before its credit test. A write of the global control register starts a
recompute walk, so every flag follows the new rule once the walk has ended. The change adds nine
flops, one in the configuration registers and one in each lane. The Functional ECO section of the
plan chapter has them join the existing clock leaves and scan chains, so the chain lengths of
revision B will differ from those above by a flop or two.

Hand-off files
--------------

``make handoff-a`` writes revision A into ``build/handoff/a`` from the final databases of both
levels, the lane's views and the top's final GDS. ``make handoff-b`` does the same for revision B
into ``build/handoff/b`` from the folders ``build/lane_eco`` and ``build/mcs_eco``, whose lane
folder must hold the lane's views of revision B. ``make handoff`` builds both. Each Liberty model
and each SDC is written in a session of its own.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``mcs_top.gds``
     - the top's layout with the eight lanes' layout in it, the GDS that sign-off reads
   * - ``mcs_top.lef``
     - abstract with the pins, the M7 supply straps and obstructions on M1 to M7
   * - ``mcs_top_SS.lib``, ``mcs_top_TT.lib``, ``mcs_top_FF.lib``
     - timing models of ``func``, one corner a session, without the clock ports' driving cells,
       with the lanes timed by their own views
   * - ``mcs_top_func.sdc``, ``mcs_top_shift.sdc``
     - the constraints of each mode, with each port budget written against the register clock pin
       nearest the mean arrival at all three corners, so that the file needs no helper script
   * - ``mcs_top.v``, ``update_lane.v``
     - netlists of both levels, the lanes as ``update_lane`` instances in the top's, without
       fillers and decaps
   * - ``mcs_top_CORNER.spef``, ``update_lane_CORNER.spef``
     - parasitics of both levels at SS, TT and FF, extracted by OpenRCX with the kit's rules;
       the lane's is read once for each instance
   * - ``MD5SUMS``
     - checksums of the files above

The kit has one extraction model, so the parasitics are the same at every corner. The SDC's
reference pins are chosen over all three corners at once, whereas sign-off chooses one for each
corner, so a port budget can be referred to a register a few picoseconds away from sign-off's.

Before the routed runs the target can be pointed at copies of earlier databases, for instance
``make handoff-a HANDOFF_STAGE=cts HANDOFF_LANE_a=build/dev/lane HANDOFF_MCS_a=build/dev/mcs``.
The GDS is then streamed from those databases with the final stage's code, and the parasitics
are placement estimates. Such a trial on the tree databases of ``top-cts-1`` and ``lane-3`` wrote
all fifteen files in 4 min 17 s on two threads, and the flat-timing script read its netlists and
parasitics without a problem. ``make pins`` writes the Pin order chapter from the top's database,
and ``make check-pins`` compares the chapter with it.

Open items
----------

- The routed top misses setup and hold on extracted wires, and the spread of clock arrival inside
  ``elig_arb`` is over its 25 ps (``runs/top-5.rst``). The hand-off files of revision A come from
  that database.
- Revision B's top part has not been applied to the routed top, and ``make handoff-b`` has not
  been run on routed levels.
- The flat timing of both levels has not been run on the routed levels.
