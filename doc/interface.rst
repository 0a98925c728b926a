Interface
=========

Anyang-MCS grants dequeues for one 1.6 Tb/s ingress core. The queue manager on the west side
announces the head cell of each queue, the fabric on the north side returns credits, and the block
sends one grant per core cycle to fabric transmit on the east side. This page specifies what is
seen at the ports and in the registers, so that the block can be verified from it.

Queues
------

There are 576 queues. A queue is named by a 10-bit queue number.

.. list-table::
   :header-rows: 1

   * - queue number
     - kind
     - destination
     - class
   * - 0 to 511 (``{class[2:0], destination[5:0]}``)
     - unicast
     - bits 5:0
     - bits 8:6
   * - 512 to 575 (``512 + m``)
     - multicast queue ``m``
     - fanout bitmap from the group table
     - ``m[5:3]``

Each class therefore has 72 candidates: the 64 unicast queues of the class and the 8 multicast
queues ``m`` with ``m[5:3]`` equal to the class. Queue numbers 576 to 1023 are not valid.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``fab_clk``
     - in
     - 1
     -
     - fabric credit clock, 800 MHz, asynchronous to ``core_clk``
   * - ``fab_rst_n``
     - in
     - 1
     - asynchronous
     - fabric credit reset, active low
   * - ``west_valid``
     - in
     - 1
     - ``core_clk``
     - a beat is offered on ``west_data``
   * - ``west_data``
     - in
     - 64
     - ``core_clk``
     - head update or configuration beat
   * - ``west_ready``
     - out
     - 1
     - ``core_clk``
     - the block accepts the beat offered in this cycle
   * - ``east_valid``
     - out
     - 1
     - ``core_clk``
     - a grant word is on ``east_data``
   * - ``east_data``
     - out
     - 48
     - ``core_clk``
     - grant word
   * - ``north_valid``
     - in
     - 1
     - ``fab_clk``
     - a credit word is on ``north_data``
   * - ``north_data``
     - in
     - 32
     - ``fab_clk``
     - credit word
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, 0 in functional mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 9
     -
     - scan chain inputs, chains 0 to 7 on ``core_clk``, chain 8 on ``fab_clk``
   * - ``scan_out``
     - out
     - 9
     -
     - scan chain outputs

A beat on the west port is transferred on a rising edge of ``core_clk`` at which ``west_valid``
and ``west_ready`` are both 1. ``west_ready`` does not depend on ``west_valid``. The east and north
ports have no backpressure: every cycle in which the valid bit is 1 carries one word.

West beats
----------

The type of a beat is given by ``west_data[63:62]``. The beat that follows a configuration
header is always its data beat, whatever its type bits.

.. list-table::
   :header-rows: 1

   * - bits
     - head update (type 00)
     - configuration header (type 01)
     - configuration data (second beat)
   * - 63:62
     - ``2'b00``
     - ``2'b01``
     - data bits 63:62
   * - 61:52
     - queue number
     - register address bits 13:4
     - data bits 61:52
   * - 51:48
     - length minus one, bits 7:4
     - register address bits 3:0
     - data bits 51:48
   * - 47:44
     - length minus one, bits 3:0
     - ignored
     - data bits 47:44
   * - 43:20
     - descriptor (24 bits)
     - ignored
     - data bits 43:20
   * - 19:0
     - ignored
     - ignored
     - data bits 19:0

Beats of type 10 and 11 are accepted and ignored. A head update with a queue number of 576 or more
is accepted and ignored.

Head updates
~~~~~~~~~~~~

A head update announces the head cell of a queue: its length (1 to 256 bytes, sent as length
minus one) and a 24-bit descriptor that the block returns in the grant. For a multicast queue, the
descriptor's bits 23:16 select the group table entry that gives the fanout. The head update sets
the queue's head-valid flag. A grant clears it.

The queue manager sends a head update for a queue only when the block holds no valid head for it:
at first, and afterwards only once it has seen the queue's grant on the east port. A head update
for a queue whose head is still valid replaces the head's length and descriptor. The order between
such an update and a grant of the same queue that is already in flight is free: the grant may carry
either head, and the queue may be granted once more.

Grant word
----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47:38
     - queue number
   * - 37:30
     - length minus one, as in the head update
   * - 29:6
     - descriptor, as in the head update
   * - 5:0
     - grant sequence number, 0 after core reset, plus one (modulo 64) with every grant

North credit word
-----------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:29
     - class
   * - 28:23
     - destination
   * - 22:0
     - credit in bytes, added to the balance of unicast queue (destination, class)

Every credit word with ``north_valid`` at 1 on a rising edge of ``fab_clk`` is added to its
balance exactly once, unless a reset drops it as given under Resets.

Scheduling
----------

Balances
~~~~~~~~

Every unicast queue (destination ``d``, class ``c``) has a deficit, a credit balance and a
quantum, held in deficit bank ``d mod 8``. The deficit is an 18-bit and the credit
balance a 24-bit two's complement number, and both saturate at their ends. The quantum is 12 bits
of bytes. After core reset every deficit and credit balance is 0 and every quantum is 256.

A grant of unicast queue (``d``, ``c``) with length ``L`` subtracts ``L`` from its deficit and its
credit balance. A grant of multicast queue ``m`` with length ``L`` and fanout bitmap ``F`` is
charged once for every copy: for each destination ``d`` with ``F[d]`` set, ``L`` is subtracted from
the deficit and the credit balance of unicast queue (``d``, ``m[5:3]``), and ``L`` times the
number of copies is subtracted from the token counter of the queue's fanout class. Multicast copies
can drive deficits and credit balances negative.

Eligibility
~~~~~~~~~~~

A unicast queue is eligible when all of these hold:

- its head is valid;
- its credit balance is positive, or at least 256 bytes with the full-cell credit bit set (the
  credit test, see Revision B);
- its deficit allows a grant;
- the charge of its previous grant has been applied;
- its deficit bank is not full (see Flow control);
- no recompute walk is running (see Global control);
- grants are enabled.

A multicast queue is eligible when its head is valid, the token counter of its fanout class is
positive, the fanout expander is not full, no group table write holds multicast back, and grants
are enabled.

The flags that the arbiter reads are computed by the deficit bank's update lane each time it
writes the word of a queue, so they show a charge, a copy or a credit some cycles after it
happens. For a grant that leaves in cycle ``g`` (the cycle in which its ``east_valid`` is 1), the
grants that follow the change are these:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - change
     - grants that follow it
   * - charge of a unicast grant
     - from cycle ``g + 8``
   * - every copy of a multicast grant
     - from cycle ``g + 128``, one cycle later for each update that the copy's lane gives
       meanwhile to a quantum write, a recompute walk (64 updates), a late refresh (at most 64) or
       an aged credit (at most 64, see Flow control)

The delay never lets a unicast queue be granted twice on one deficit, because a granted unicast
queue stays ineligible until the charge of that grant is applied. A backlogged unicast queue whose
next head update is transferred in the cycle after its grant leaves is granted again at most 7
cycles after that transfer.

Deficit rounds
~~~~~~~~~~~~~~

Each class keeps a 6-bit round number, 0 after core reset. A queue's deficit allows a grant when
it is positive. Its word carries the round of its last update. Each update of a word uses a round
``u``: for a charge, the class's round when the charged grant was made, and for every other update
the class's current round. When ``u`` is newer than the word's round ``t``, the lane first adds
``k`` quanta, with ``k = u - t`` (modulo 64) saturated at 3, limits the result to one quantum and
sets the word's round to ``u``. When ``u`` is older than ``t`` (a charge that was granted before an
update that has already caught the word up), the word keeps its round and gets no quanta, and the
update uses ``t``. A round is older than another when it is behind it by 1 to 31 (modulo 64). The
charge, if any, is subtracted after that. A queue can therefore never bank more than one quantum,
and a charge always counts against the round in which it was granted.

With each update the lane returns two deficit bits, both stamped with the round that it used: the
deficit allows a grant now, and the deficit plus one quantum is positive. A class's round advances
when at least one of its unicast queues has a valid head, passes the credit test and has no charge
in flight, none of those queues has a deficit that allows a grant, no queue of the class that
passes the credit test has a charge in flight, and no lane has a late refresh of
the class (see below). A queue with a charge in flight counts here whether or not it has a head,
because its deficit may still allow a grant and its next head may be on its way. Multicast queues and full deficit banks play no part in this test. On an
advance, each queue of the class takes its second bit as its new first bit. A returned pair stamped
with an older round than the class's round at the time of return is stored with its second bit in
both places. A round advances at most once per cycle, and the time between two advances is not
specified. A charge is in flight from its grant until its flags return (see Eligibility), so a
backlogged queue keeps its turn in a round when its next head update is transferred no later than
the second rising edge of ``core_clk`` after the edge at which its grant is sampled on the east
port.

After an advance, every word of the class gets a refresh in its lane when the lane has nothing
else to do. A lane serves the classes' refreshes in turn, one word at a time. A refresh is an update without a charge, so it adds the quanta of the elapsed rounds
and returns fresh bits. A refresh never overtakes a charge of the same word from an earlier round.

Each lane counts the advances of each class since it last had no refresh of that class outstanding.
At the 16th such advance, the refreshes of the class that the lane still has outstanding from
before that advance become late, and the count starts again at one.
A class's round does not advance while any lane has a late refresh of the class. The hold acts from
the second clock edge after the advance that made the refreshes late, so one more advance can come
before it, and no word falls more than 17 rounds behind its class. Late refreshes go ahead of
charges, and a lane serves the classes with late refreshes in turn, one word at a time. Charges go
first only while a late refresh waits for a charge of its own word that the lane has already taken.

Bounds that follow: a unicast queue that is charged only by its own grants keeps a deficit between
-255 and its quantum. Below -255 a deficit can only fall through multicast copies.

Arbitration
~~~~~~~~~~~

Each class has a round-robin pointer over its 72 candidates (unicast destinations 0 to 63, then its
multicast queues 0 to 7). The class's candidate is the first eligible one at or after the pointer,
and after a grant the pointer moves to the position after the granted candidate.

The classes are served by weight. Each class has a 4-bit weight and a weight counter. A class is
served first while its counter is above zero, in round-robin order from the class after the last
one granted. If no class with an eligible candidate has a counter above zero, all counters are
reloaded from the weights, and the first class in that order that has an eligible candidate and a
weight above zero is served. Only when there is no such class is the first class with an eligible
candidate served. A grant decrements its class's counter, after any reload. Classes that stay
eligible are therefore served in proportion to their weights, exactly over each reload period, and
a class of weight 0 is served only in cycles after a reload in which no other class could be.

At most one grant is made per core cycle. When a head update and the conditions of eligibility are
met and nothing else contends, the grant leaves on the east port 6 cycles after the head update's
transfer cycle (the head update in cycle 0, ``east_valid`` in cycle 6).

Flow control
~~~~~~~~~~~~

Each deficit bank performs one read-modify-write per cycle. Its unicast queues are held back while
its queue of charges is too full to take the grants already in flight. The fanout expander holds
multicast queues back likewise. Credits from the north port are added to a pending sum of their
word in the lane (one sum per word, 24 bits, saturating at 16,777,215, so two credits of any size
are both added before the balance saturates), and the pending sum is added inside the next update
of the word. Unicast charges and multicast copies take turns while both wait. A credit takes an
update of its own only when its lane has nothing else to do, or, when its queue fails the credit
test, after the lane's charges and copies. Such a credit becomes aged once it has waited 128 to
256 cycles. An aged credit goes ahead of charges and copies while its queue has a head, and
otherwise waits, because its flag can then free no grant. The lanes learn which queues have a head
from the arbiter's head scan, which visits each of a lane's 64 queues once every 64 cycles. Such a
credit is therefore in its queue's flags for the grants from 300 cycles after its transfer on the
north port, or from 80 cycles after the transfer of the queue's head update where that comes later,
plus one cycle for each update that its lane gives meanwhile to a walk, a late refresh or another
aged credit. Every lane takes a credit in every cycle, so the
credit FIFO between the clock domains pops one credit each core cycle in which it is not empty,
and it never overflows while both domains are out of reset.

Multicast fanout
~~~~~~~~~~~~~~~~

In this section a grant is counted from the cycle in which it is made, four cycles before its
``east_valid`` cycle. A multicast grant reads the group table entry given by its descriptor's bits
23:16. Its copies reach the lanes from the fourth cycle after the grant. With ``NUM_BANKS`` at 8, a full fanout of 64
copies takes 8 cycles, one copy per lane per cycle.

Each of the 32 fanout classes has a token counter (24-bit two's complement, 0 after core reset), a
refill and a limit. Each counter is refilled once every 256 core cycles, in a slot of its own.
Fanout class ``f`` is refilled on the (8f + 13)th rising edge of ``core_clk`` after ``core_rst_n``
rises and on every 256th edge after that, so class 0 on edges 13, 269, 525 and so on, and class 31
on edges 261, 517 and so on. A refill makes the counter its value plus its refill, or its limit if
that is less. A multicast grant subtracts length times copies. The debit reaches the
counter six cycles after the grant, and the counter's sign reaches the arbiter two cycles later.
A grant is therefore seen by the grants made from the ninth cycle after it on, and a fanout class
can overspend its counter by the grants of the eight cycles that follow a grant. A refill reaches
the arbiter in the same way, so after a refill on edge R the first grant that can use it has
``east_valid`` at 1 in the cycle that ends on edge R + 7.

Configuration registers
-----------------------

Registers are written by two-beat configuration packets on the west port and cannot be read back.
Addresses that the table does not list are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - data bits
     - reset value
     - grants follow a write from
   * - ``0x0000 + {class, destination}`` (0x000 to 0x1FF)
     - quantum of unicast queue (destination, class)
     - 11:0 bytes
     - 256
     - cycle 13
   * - ``0x0400 + group`` (0x400 to 0x4FF)
     - group table entry: fanout bitmap, bit ``d`` for destination ``d``
     - 63:0
     - none, must be written before use
     - cycle 7
   * - ``0x0800 + class`` (0x800 to 0x807)
     - class weight
     - 3:0
     - 1
     - the first reload from cycle 8
   * - ``0x0810 + fanout class`` (0x810 to 0x82F)
     - fanout class refill and limit
     - 15:0 refill in bytes, 39:16 limit in bytes, 24-bit two's complement
     - 0 and 0
     - the first refill from the fifth edge
   * - ``0x0840 + m`` (0x840 to 0x87F)
     - fanout class of multicast queue ``m``
     - 4:0
     - ``m[4:0]``
     - cycle 8
   * - ``0x0880``
     - global control
     - bit 0 grant enable, bit 1 full-cell credit (revision B, reserved on revision A, see
       Revision B)
     - bit 0 set, bit 1 clear
     - cycle 8

The last column gives the cycle from which every grant on the east port follows a write. Cycles
are counted as under Arbitration, with the data beat transferred in cycle 0 and a grant in the
cycle in which its ``east_valid`` is 1. Earlier grants may follow the old value or the new one. A
new class weight is loaded by the first reload of a grant from cycle 8 on, and counters loaded
before it run down first. A new refill and limit apply from the fanout class's first refill on
the fifth or a later rising edge after the edge that transfers the data beat.

A quantum write takes effect in an update of the word that the lane makes for it ahead of every
charge, and the word's deficit and credit balance are kept. The flags of that update decide the
grants from cycle 13. A write of the global control register starts a recompute walk: every lane
updates every word of its bank once, without charge, and unicast queues are not eligible until the
walk has ended (64 cycles). A walk does not make multicast queues ineligible, but it goes ahead of
their copies in every lane, so the copies wait behind it. Multicast grants therefore stop once the
fanout expander is full and resume when the walk ends.

A group table write holds multicast queues back for one cycle and is written two cycles later, in
the cycle in which the grant that was held back would have read the table. The table is therefore
never read and written in one cycle, and no multicast grant leaves in cycle 6. ``west_ready`` is 0
on the second, third and fourth rising edges of ``core_clk`` after the edge that transfers the data
beat.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - head update and grant of one queue
     - see Head updates: the order is free, and the queue manager avoids it
   * - credit and charge on one bank word
     - both apply in one update if the credit reached its pending sum before the update read it,
       otherwise the credit waits for the next update of the word
   * - group table write and a multicast grant's read
     - the write waits for the slot of a multicast grant that is held back, so they never meet
   * - round advance and a lane's returning flags
     - flags stamped with the old round are stored as their second bit
   * - configuration write and a charge on one word
     - both apply, in the order in which the lane takes them, and the charge leaves the new quantum
       in place
   * - two updates of one word in consecutive cycles
     - the second sees the first's result (the lane forwards it)
   * - two multicast grants with copies to one destination
     - the copies are charged in grant order within each lane
   * - refill and debit of one token counter on one edge
     - both apply: the counter becomes its value plus its refill, or its limit if that is less,
       and the debit is subtracted from that
   * - global control write and a credit flag computed under the old full-cell credit bit
     - the recompute walk's flag of the word replaces it, and unicast queues are held until every
       walk flag has returned (see Revision B)

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer in its own
domain. Each reset is also synchronized into the other domain for the credit FIFO.

Core reset (``core_rst_n`` low) clears every head-valid flag, the grant pipeline, the round
numbers, the weight counters, the token counters and every configuration register to its reset
value. It also drops a configuration header whose data beat has not been transferred, so the first
beat after the reset is decoded as a new beat. ``west_ready`` falls at once, without waiting for a
clock edge, so no beat is transferred on any edge while ``core_rst_n`` is low, and it stays 0
until it rises as below, also after a pulse of ``core_rst_n`` that holds no clock edge.
``east_valid`` is 0 at every rising edge of ``core_clk`` while ``core_rst_n`` is low, power-up
included, so a grant still in the pipeline when the reset starts is not delivered. The group table
keeps its contents, but a group table write whose data beat was transferred on one of the last two
rising edges of ``core_clk`` before ``core_rst_n`` falls may be lost. After the reset ends, each
lane initializes its bank (64 cycles). ``west_ready`` rises on the 71st rising edge of ``core_clk``
after ``core_rst_n`` rises, when every bank is initialized, and the first beat offered then is
accepted. The credit FIFO is emptied, and north credits sampled while the core is in reset or
initializing are dropped, except that a credit sampled in the last five core cycles before the edge
on which ``west_ready`` rises may also be applied. Every credit sampled after that edge is
applied.

Fabric reset (``fab_rst_n`` low) empties the credit FIFO. A credit sampled on one of the last four
rising edges of ``fab_clk`` before ``fab_rst_n`` falls may still be in the north input register or
the FIFO, so it may be applied or dropped. The synchronizer releases the fabric reset on the
second rising edge of ``fab_clk`` after ``fab_rst_n`` rises. Credits on every edge while
``fab_rst_n`` is low and on the first two edges after it rises are dropped, and a credit on the
third edge is applied. Credits already
applied to a balance stay applied, and no credit is ever applied twice. Nothing else in the core
domain changes, so grants go on. While the release of the fabric reset has not yet reached the core
domain, the core side pops nothing, and credits written meanwhile wait in the FIFO.

The credit FIFO's write pointer, and the synchronizer that brings its read pointer into the
``fab_clk`` domain, are reset only on rising edges of ``fab_clk``. ``fab_clk`` must therefore make
two rising edges while ``fab_rst_n`` is low, before ``fab_rst_n`` rises. While ``fab_rst_n`` is
high, ``fab_clk`` must run from the fall of ``core_rst_n`` until the second rising edge after
``core_rst_n`` rises. Otherwise the FIFO can apply old or random credits.

In scan mode (``scan_mode`` at 1) both synchronizers are bypassed and the resets act directly.

Revision B
----------

Both revisions of the block ship. Revision B adds one configuration bit, the full-cell credit
bit, in bit 1 of the global control register. With the bit clear, revision B behaves exactly as
revision A. Core reset clears the bit, and fabric reset leaves it as it is.

.. list-table::
   :header-rows: 1

   * - global control bit
     - revision A
     - revision B
     - reset value
   * - 0
     - grant enable
     - grant enable
     - 1
   * - 1
     - reserved, no flop, write 0
     - full-cell credit
     - 0
   * - 63:2
     - ignored
     - ignored
     -

Credit test
~~~~~~~~~~~

The bit changes the credit test of unicast queues alone. With the bit set, a unicast queue passes
the test only when its credit balance covers a full 256-byte cell, whatever the length of its
head cell. Multicast queues have no credit test, and their eligibility does not change.

.. list-table::
   :header-rows: 1

   * - credit balance in bytes
     - bit clear, and revision A
     - bit set
   * - negative
     - fails
     - fails
   * - 0
     - fails
     - fails
   * - 1 to 255
     - passes
     - fails
   * - 256 or more
     - passes
     - passes

The credit test has three uses, and the bit changes all of them. It is a condition of eligibility
(see Eligibility). A class's round advance counts only waiting queues that pass it, so with the
bit set a queue with a head and 1 to 255 bytes of credit does not hold its class back (see Deficit
rounds). A credit whose queue fails it takes an update of its own after charges and copies, and
ahead of them once aged, so with the bit set the credits of queues below one cell do so too (see
Flow control).

A grant never charges more than 256 bytes, so once the bit is set and its walk has ended, a unicast
queue that takes no multicast copies is never driven into credit debt by its own grants. A balance
that was negative before the bit was set stays negative until credits repay it.

Writing the bit
~~~~~~~~~~~~~~~

The bit is held in the global control register and in a copy in each update lane, registered from
the register's output one cycle later. A write of global control starts a recompute walk, whatever
the value written, and the walk covers a change of the bit. The write reaches the register at a
clock edge at which the register also starts the walk. From the next cycle on, unicast queues are
not eligible until the walk has ended, as under Configuration registers. At the next edge each lane
takes its copy of the bit and starts its walk, so every update of the walk computes its flag with
the new bit. A flag computed before that edge under the old bit returns to the arbiter before the
walk's flag of the same word and is replaced by it. The hold ends only after the last walk flag of
every lane has reached the arbiter, so no unicast queue is eligible on a flag of the old rule once
it ends.

The walk therefore also covers queues that were eligible when the bit changed. A queue with a head
and a balance of 1 to 255 bytes that was eligible before the bit was set is not granted after the
write, and one that failed the test before the bit was cleared becomes eligible once the walk has
ended. Only a unicast grant arbitrated in the cycle between the two edges can still follow the old
rule, as one can after grant enable is cleared. Multicast queues stay eligible during the walk, and
their copies wait behind it as under Configuration registers.

A walk lasts 64 cycles with ``NUM_BANKS`` at 8, longer when quantum writes arrive during it, since
they go ahead of it in a lane. A write of global control during a walk starts the walk again.

Telling the revisions apart
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block has no identification register, and its registers cannot be read back. Software
therefore cannot tell revision A from revision B through the block. On revision A a write of 1 to
bit 1 of global control is accepted and ignored, and every queue keeps the rule of a positive
balance, so software must know the revision before it relies on the bit.
