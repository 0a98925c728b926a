Plan
====

Anyang-MCS is the dequeue scheduler of one 1.6 Tb/s ingress core of a scheduled-fabric chip.
Every core cycle it grants at most one cell of up to 256 bytes from 512 unicast virtual output
queues (64 destinations by 8 classes) and 64 multicast queues, and it charges each grant against
per-destination, per-class deficit and credit balances held in SRAM. A multicast grant is charged
once for every copy that the fabric delivers. The block is one flat level, ``mcs`` (top module
``mcs_top``), in the ASAP7 kit at 900 MHz, with about 50,000 cells and 12 SRAM macros. The chip
has four ingress cores and one instance of the block in each.

The behaviour at the ports and in the registers is specified in the interface chapter. This
chapter gives the structure, the clocking, the floorplan and the sizes and margins that the
implementation is held to.

Targets
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - core clock
     - 900 MHz (1.111 ns) at SS, 0.63 V, 100 C, 5% OCV; hold at SS and FF
   * - fabric credit clock
     - 800 MHz (1.25 ns), asynchronous to the core clock
   * - scan shift
     - 100 MHz on both clocks
   * - clock uncertainty
     - 33 ps setup, 8 ps hold
   * - west port (head updates, configuration)
     - 64-bit valid/ready, input delay 450 ps, ``west_ready`` output delay 450 ps
   * - east port (grants)
     - 48-bit valid, no backpressure, output delay 560 ps
   * - north port (credits)
     - 32-bit valid on ``fab_clk``, input delay 560 ps
   * - head update to first grant
     - at most 7 cycles without contention (6 by design)
   * - throughput
     - one grant per cycle, and eight copy charges per cycle with eight banks
   * - outline
     - rectangle, 2:1, long axis west to east, 52% starting utilization
   * - routing
     - signal layers M1 to M7
   * - static IR drop
     - within 2% on each rail, with 1.5 mW for each 64x64 macro, 2 mW for each 128x64 and 3 mW
       for the 256x64
   * - threshold voltage
     - SLVT at most 25% of cells, flops and clock buffers LVT
   * - modes
     - functional (``func``) and scan shift (``shift``), full scan, clock gating

The west port's output budget is not stated by the statement of work. It is set equal to the
input budget, because the queue manager is adjacent and closes its side with the same split.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``west_intake``
     - west input register and skid buffer, decode of head updates and two-beat configuration
       packets, head-state writes under mask, head-valid set, configuration routing, the
       group table write slot
   * - ``credit_intake``
     - north input register on ``fab_clk``, 16-entry asynchronous FIFO with Gray pointers, the
       cross-domain resets, credits handed to their lanes
   * - ``elig_arb``
     - eligibility flags of the 576 queues, per-class round robin over 72 candidates, weighted
       class pick, grant register, class rounds
   * - ``grant_out``
     - head-state read of the granted queue, grant word, east output register, unicast charge
       and multicast expansion requests
   * - ``fanout``
     - group table read, copy count, length times copies, 32 fanout-class token counters, per-lane
       copy serializers
   * - ``update_lane`` (one per bank)
     - request selection, bank read-modify-write with forwarding, pending credit sum of every bank
       word, credit test, deficit catch-up, refreshes, flags back to ``elig_arb``, bank
       initialization and recompute walk
   * - ``cfg_regs``
     - class weights, fanout-class refill and limit, fanout class of each multicast queue, global
       control
   * - wrappers
     - ``sram_64x64``, ``sram_128x64`` and ``sram_256x64`` around the macros, ``clock_gate``
       around the integrated clock gate, ``sync_2ff`` and ``reset_sync``

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - stage
     - edge
     - work
   * - W0
     - 1
     - west port register
   * - W1
     - 2
     - decode, head-valid set, head-state write registered
   * - A
     - 3
     - arbitration, registered class pick and winners, head-state write at the SRAM (W2)
   * - G1
     - 4
     - head-state read at the SRAM
   * - G2
     - 5
     - grant word assembled, unicast charge to its lane, group table read
   * - E
     - 6
     - east output register, copy count of a multicast grant (G3)

A head update transferred in cycle 0 gives ``east_valid`` in cycle 6 when nothing contends. The
head-state arrays are written at edge 3, one edge after the head-valid flag is set, because the
write mask and data fan out to 192 pins over the height of the head-state column. The first read
of the new head is at edge 4, so the later write costs no cycle. The
limit is 7, so one stage is spare. Multicast copies reach the lanes from the fourth cycle after
the grant.

The arbitration loop is one cycle. It runs from the eligibility flags through the round robin of
each class and the class pick to the registered class pick, each class's registered winner, the
round-robin pointers, the weight counters and the clear of the granted queue's head-valid flag,
because a queue just granted must be masked in the next cycle. The grant word that leaves
``elig_arb`` is not a register of its own: one AND-OR level forms it from the registered class pick
and the winners' indices, all clocked on the same edge, which keeps the queue-number encoding out
of the loop. ``grant_out`` has more than 500 ps of slack on the paths from the grant word. The class pick uses an order that was computed in the previous cycle from
registered weight counters. That order cannot yet include the previous cycle's own grant, so the
order for each of its nine outcomes (a grant to one of eight classes, or none) is computed and
registered, and the registered grant class selects one of them. No data-dependent select sits in
the loop. The one-hot grant of 576 queues is the AND of the per-class one-hot winners and the
one-hot class pick, so the head-valid clear needs no decoder. Lane-full and expander-full masks,
the token signs and the fanout-class lookup of every multicast queue are registered ahead of the
loop.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - count
     - words x bits
     - content
   * - deficit banks
     - ``fakeregfile_64x64``
     - 8
     - 64 x 64, 1R1W
     - deficit, credit balance, quantum, round tag
   * - unicast head state
     - ``fakeregfile_128x64``
     - 2
     - 128 x 64, 1R1W, bit mask
     - two queues a word, 32 bits each
   * - multicast head state
     - ``fakeregfile_64x64``
     - 1
     - 64 x 64, 1R1W
     - one queue a word
   * - group table
     - ``fakeram_256x64``
     - 1
     - 256 x 64, single port
     - fanout bitmap of 64 destinations

With ``NUM_BANKS`` at 4 the banks become four ``fakeregfile_128x64``. A deficit bank word holds
the credit balance in bits 63:40, the deficit in bits 39:22, the quantum in bits 21:10 and the
round tag in bits 9:4. The macros' timing views are typical only, so their timing carries a 10%
derate. Their read access is 218 ps and their input setup and hold time 50 ps. The project
writes its own behavioural models of the three macros, because the kit ships models with other
ports. Figures that rest on these views are estimates.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - logic
   * - ``core_clk``
     - 1.111 ns
     - 10 ns
     - everything but the write side of the credit FIFO
   * - ``fab_clk``
     - 1.25 ns, asynchronous
     - 10 ns
     - north input register, write side of the credit FIFO

Each reset is asserted asynchronously and released through a two-stage synchronizer in its own
domain. Every other flop takes the synchronized reset as a synchronous input, because the kit's
scan flops have no asynchronous reset. The reset synchronizers, the clock-domain synchronizers
and the ``west_ready`` flop are not scanned. Each reset is also synchronized into the other domain
for the credit FIFO, and while either is asserted both FIFO pointers and their synchronizers are
held in reset. ``west_ready`` is cleared asynchronously by ``core_rst_n``, so that no beat is
accepted on the edge after a reset starts.

The synchronized core reset reaches about 30,000 flops across the die, too far for one cycle
through a buffer tree (about 1 ns at placement). Each unit therefore registers it once more in a
``reset_stage`` of its own: ``west_intake``, ``cfg_regs``, the core side of ``credit_intake``,
``elig_arb``, ``fanout`` and each lane. These units enter and leave reset one edge after the
synchronizer, all on the same edge. ``grant_out`` takes the synchronized reset directly, so that
``east_valid`` is low on every edge while ``core_rst_n`` is low. The register holds the release
rather than the reset, so that it reads as reset from power-up until its first edge. Synthesis
keeps the equal registers apart.

Port delays count from the mean clock arrival at the registers, with minimum delays of 0. Data
ports are driven by ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF, or 8 fF on the east outputs,
which cross a channel. The clock ports are driven by ``BUFx4_ASAP7_75t_R``. Every input goes
straight to one flop and every output comes from one flop through one buffer.

The clock tree is one tree per clock. Macro clock pins hang on the register tree and are clocked
about 40 ps before their launching registers, so that the 50 ps macro hold time is met with at
most two buffers on each input. A read-modify-write through a bank loses nothing by this, because
the read launches early by the same amount that the write captures early.

Test
----

In ``shift`` mode ``scan_en`` and ``scan_mode`` are 1 and both clocks run at 10 ns from the
tester. ``scan_mode`` bypasses the reset synchronizers so that the tester controls both resets.
Clock gates take ``scan_en`` on their test enable. There are eight chains on ``core_clk`` and one
on ``fab_clk``, stitched in placement order, so no chain crosses a domain and no lockup latch is
needed.

Floorplan
---------

The outline is a rectangle with an aspect ratio of 2:1 and its long axis west to east. The
west-to-east path runs along the centre band, from the west intake and the head-state arrays to
the grant output at the east edge.

The die outline at RTL freeze (commit 9a0233a) follows from 52% starting utilization of the
synthesized cells and macros (21,747.3 um2 of cells and 3,370.8 um2 of macros in ``place-8``),
rounded to the site and the row, with a 1.08 um margin on each side:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core, width x height
     - 310.824 x 155.520 um
   * - die width
     - 312.984 um
   * - die height
     - 157.680 um
   * - die_area_um2
     - 49,351.3

The outline follows the synthesized area. The synthesis of commit 19607c5 (``-nordff``) gives
21,810.7 um2 of cells on the same RTL, so the flow of commit e3c500a builds a core of 311.202 x
155.520 um and a die of 313.362 x 157.680 um (49,411.0 um2), run ``groute-2``. The table above
stays the figure of the frozen RTL's first full pass (``route-5``, ``route-6``) until a routed
run of the newer flow lands.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - west edge
     - west pins, ``west_intake``, the three head-state arrays with their pins facing east
   * - centre band
     - ``elig_arb`` and ``fanout``
   * - north and south edges
     - four deficit banks each, flush with the edge, each with its update lane on its pin side
   * - north edge, middle
     - north pins and ``credit_intake``, the group table in a column with no bank, with
       ``fanout`` on its pin side
   * - east edge
     - east pins and the grant output register
   * - south edge
     - clock, reset and scan pins

Macro pins are all on one vertical edge at M4, so macros are placed in R0 or MY and face their
logic. Each pin edge gets a placement keep-out of about 4 um for pin escape. Banks in a row are
paired back to back so that every lane has a channel of its own, and each lane connects to the
centre only by its narrow charge and flag buses. The group table is 42 um tall, more than the
41.4 um left between the bank rows, so it stands in the north row.

Power
-----

The grid uses M1 and M2 rails, M5 and M6 straps that cross the macros to reach their M4 supply
stripes, and M7 straps that are the block's supply pins. Signals route on M1 to M7.

Sizes and margins
-----------------

Core size
~~~~~~~~~

The macros take 3,371 um2: nine 64x64 regfiles of 8.36 x 28.0 um (2,107 um2), two 128x64
regfiles of 8.36 x 33.6 um (562 um2) and the 256x64 RAM of 16.72 x 42.0 um (702 um2). With the
plan's estimate of 6,500 um2 of standard cells, 52% utilization gives a core of
(6,500 + 3,371) / 0.52 = 18,983 um2, which at 2:1 is 194.8 x 97.4 um. Two rows of 28 um banks
leave 41.4 um between them. The floorplan script computes the core from the synthesized cell
area in the same way.

Arbitration loop
~~~~~~~~~~~~~~~~

Of the 1,111 ps period, the loop keeps 94 ps for clock-to-Q, 30 ps for setup, 33 ps for
uncertainty and 25 ps for skew inside ``elig_arb``. That leaves 929 ps, or 885 ps before a 5%
derate, and the budget is set to 875 ps of logic and wire at SS before derating.

Bank read-modify-write
~~~~~~~~~~~~~~~~~~~~~~

A lane reads its word at one edge and writes it at the next. The read takes 240 ps (218 ps with
the 10% derate), the write needs 50 ps of setup, and 33 ps go to uncertainty, which leaves at most
550 ps of arithmetic and forwarding after derating and skew. Clocking the macro 40 ps early moves
the read launch and the write capture by the same amount.

Lane slots
~~~~~~~~~~

A lane performs one read-modify-write per cycle. With unicast traffic concentrated on one lane,
charges alone take every slot, and the north port can deliver 0.89 credits per core cycle to the
same lane. Each credit must therefore ride inside a charge of its word. With 64 words in the lane
charged in turn, a credit waits on average half a turn (32 cycles) for its word, so about 22 words
hold a pending credit at any time and bursts reach 40. An 8-entry merge buffer matched by word
overflowed into slots of its own and held the lane at 70% of the grant rate. Each lane therefore
keeps a 23-bit pending sum for every word of its bank (1,472 flops a lane at ``NUM_BANKS`` = 8),
each word's flops behind a clock gate. A credit is added to its word's sum in the cycle after it
arrives, so the lane takes a credit every cycle and the credit FIFO never backs up.

The slot order is: initialization and the recompute walk, quantum writes, urgent refreshes, a
credit whose queue fails the credit test, unicast charges, multicast copies, refreshes, and idle
credits. Urgent refreshes take the classes in turn, because a class's round is held until its
urgent refreshes are done. They yield to charges while one of them waits behind a queued charge
of its own word, or that charge could wait for good.

Lane-full is registered, and a grant made on a low lane-full reaches the charge queue four cycles
later. The lane therefore asserts lane-full only when its queue could not take one charge for each
of the last four cycles with lane-full low plus one more. With all traffic on one lane, each slot
that goes to something other than a charge then costs one grant and no more, and the queue is not
drained before grants resume.

Credit FIFO
~~~~~~~~~~~

The north port writes at most one credit per 1.25 ns and the core side pops one per 1.111 ns,
so the FIFO's occupancy is bounded by the credits written while a write pointer crosses to the
core domain: two synchronizer stages and one pop cycle, about 3.3 ns or three writes. Sixteen
entries leave room for that and for the reset sequences.

Functional ECO
--------------

After netlist freeze one change is carried by a script on the routed database. Under a new
configuration bit, a queue is eligible only when its credit balance covers a full 256-byte cell.
The credit test therefore sits in one small module per lane (``credit_test``), and the global
control register keeps bit 1 spare. A write of the global control register already starts a
recompute walk in the frozen design, so that every flag follows the new rule once the bit is set.
The ECO changes only the compare and adds the bit, with one registered copy per lane: about 80
gates and up to 9 flops. Macros and the clock tree stay frozen, at most 300 cells are added or
moved, and new flops join existing clock leaves and scan chains. The layout keeps whitespace
beside each lane for it.
