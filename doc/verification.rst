Verification
============

The block is verified at its ports by a self-checking testbench, ``mcs_tb`` in ``tb/``, written
from the interface chapter. It instantiates ``mcs_top`` once as ``dut`` with its default
parameters (``NUM_BANKS`` = 8), drives ``core_clk`` at the period given by ``+period_ns`` (1.111
ns) and ``fab_clk`` at 1.25 ns, and plays both neighbours of the block. As the queue manager it
keeps queues backlogged and sends a queue's next head update only after the queue's grant has
appeared on the east port. As the fabric it returns credits on the north port, at the full rate
of one word every ``fab_clk`` cycle where a test says so. A run carries one test or several in
turn (see Runs). Each test has a watchdog and prints its own result line, and the run ends with
``BENCH PASS`` or ``BENCH FAIL``. ``tb/run_bench.sh`` builds the testbench with Verilator under
``build/tb`` and runs the twelve runs, or the runs given, printing each run's last line and the
result lines of its tests.

Reference model
---------------

The scoreboard is a transaction-level model, ``mcs_model`` in ``model/mcs_model.sv``. The
testbench reports to it every west beat transferred, every north credit sampled and every east
grant, each stamped with its ``core_clk`` edge. The model decodes the beats itself and keeps the
heads, the configuration, the balances, the token counters and the grant sequence number. Every
east grant is checked against it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - rule
   * - head
     - The queue number is below 576 and has a valid announced head, the length and descriptor are
       that head's, and the grant clears it, so one head is never granted twice.
   * - latency
     - A grant appears at least 6 cycles after the transfer of its head update.
   * - sequence number
     - 0 after core reset, then one more (modulo 64) with every grant.
   * - unicast credit
     - The credit balance is positive. The model counts a credit from the edge where it is
       sampled, the queue's own charges from its grants and a multicast copy once it is known to
       have landed (see Deficit bounds), so the check is exact for a queue that takes no copies.
   * - unicast deficit
     - The deficit, taken as an upper bound, is positive (see Deficit bounds).
   * - multicast tokens
     - The fanout class has tokens under at least one refill phase that all earlier grants allow.
   * - grant enable and walk
     - No grant while grants are disabled, and no unicast grant during a recompute walk.
   * - charges
     - A unicast grant subtracts its length from the deficit and credit balance of its queue. A
       multicast grant subtracts its length from both balances of every destination in its group
       bitmap, in the class of the queue, and length times copies from its fanout class.

Every balance is held as a lower and an upper bound, because a charge, a credit or a refill
reaches the arbiter's flags a few cycles after it happens. The tolerances below are the readings
chosen for "a few cycles". They are counted in core cycles on the east port, and where the
specification gives an exact figure the check uses it.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - effect
     - cycles
     - use
   * - multicast copy charge on a deficit
     - 0
     - the deficit's upper bound takes the charge at the grant
   * - multicast copy charge that the flags show
     - 128, or 18 advances, then 64
     - the credit balance's upper bound and the round audit take the copy, and the deficit bound
       checked at a grant stops leaving it out, 128 cycles after the copy's grant (the interface's
       bound without walks and late refreshes) or 64 cycles after the grant that proves the 18th
       advance of its class since the copy's grant and since the last other update of a word
       that it charges, whichever comes first
   * - credit whose queue's credit test fails
     - 32
     - lower bounds take the credit this late
   * - own charge of a granted unicast queue
     - 24
     - the queue counts as having a charge in flight
   * - head update to the arbiter
     - 6
     - the head counts as waiting from then on
   * - multicast debit of a fanout-class counter
     - 9
     - a grant's debit is seen by the grants from the ninth cycle after it (exact, as specified)
   * - quantum, refill, limit or fanout class write
     - 8
     - the old and the new value both hold
   * - group table write
     - 8
     - grants may read the old or the new bitmap
   * - grant enable cleared
     - 8
     - grants may still appear
   * - recompute walk
     - 8 to 64
     - no unicast grant in this window after the global control data beat

Deficit bounds
~~~~~~~~~~~~~~

Round advances are not visible at the ports. The model keeps for each unicast queue a lower bound
of its deficit, which rises only when a grant proves that the deficit was positive, and upper
bounds, which take one quantum (limited to one quantum in all) in every cycle in which its class
could have advanced. A class cannot advance while none of its unicast queues has a head, and the
model holds a head from its transfer to its grant on the east port, which is longer than the
arbiter holds it. Otherwise a class could have advanced unless one of its queues surely held it
back: a queue with a valid head for at least 6 cycles, no grant in the last 24 cycles, a lower
credit bound above zero and a lower deficit bound above zero. This check is sound but weak,
because most cycles allow an advance. The upper bounds of a class that has had no head since
core reset stay at 0, as its deficits do.

A multicast copy is charged to the deficit's upper bound at its grant. The copy counts against
the round of its grant, so the bound, which adds the quanta after the charge, is at least what
the lane leaves whenever the copy lands. A copy has no bounded landing time, however. Urgent
refreshes and unicast charges go ahead of copies in a lane's slots, so in a lane busy with charges
a copy can wait for thousands of cycles while the flags show the balance without it. The deficit
bound checked at a grant is therefore the lesser of the upper bound without any copy and the upper
bound with every copy plus the copies not yet known to have landed. The credit balance's upper
bound takes a copy only once it is known to have landed. The lower bounds take every copy that the
grant may have charged at the grant, and a grant's proof that the deficit was positive allows for
the copies not yet known to have landed.

A copy is known to have landed once its class has advanced 18 times after its grant. While a copy
waits in its lane, no refresh of its word can overtake it, and the late refresh that follows holds
the class's round, so the class gets at most 17 rounds past the copy. A grant, a credit or a
quantum write of the copy's queue, or a recompute walk, may update the word without the copy and
leave it caught up, so the count starts again from 24, 32, 8 or 88 cycles after each of them,
the tolerances above. Each round adds at most one
quantum to a deficit, so a queue left at a deficit of at most b by its own grant proves (1 - b) /
quantum advances, rounded up, by its next grant, unless its quantum was written in between. The
advances proven by one queue's grants after a copy's grant count for that copy, and the copy is
taken as landed 64 cycles after the grant that proves the 18th.

A grant that comes within a few cycles of a large copy to the same queue is therefore accepted,
because the arbiter cannot yet see the copy. A queue granted on a debt that a copy known to have
landed left, or a second time before its own charge can have been repaid, fails the check.

The round audit is exact. The test names reference queues of one class, whose cells are exactly
one quantum long, which are re-announced within a few cycles of their grants and have ample credit
and no multicast copies. A reference queue is granted exactly once between two advances of its
class, so the advances since the audit began number at most one more than the grants of any
reference queue (R). At each unicast grant of another queue of the class, the bytes it has spent
since the audit began, on its own grants and on the multicast copies granted since then that are
known to have landed, must be less than its deficit at the start (the model's upper bound) plus R
of its own quanta, the largest it has had since the start. The reference queues' grant counts
differ by at most two. The argument
needs at least twice as many reference queues as there are grants in one queue's turnaround, so
that no advance can find every reference queue between its grant and its next head.

Exact refills
~~~~~~~~~~~~~

The ``test=refill`` run holds each fanout class to its refills exactly. Each class under test has
one multicast queue with one copy a grant, and the testbench announces the queue's next head only
12 cycles after its grant, so every debit is seen before the next grant and the class never
overspends. The testbench keeps a ledger of the class's counter for each of the 256 refill phases.
A refill takes the counter to its value plus the refill, or to the limit if that is less, and a
debit reaches the counter about eight cycles after its grant (a refill within a few cycles of that
edge is taken both before and after it). A phase is dropped when a grant finds its counter at or
below 0, or when its counter has been above 0 for 32 cycles while the queue's head waited without
a grant. The class fails when no phase is left. The ledger starts from a counter emptied by a
limit of 0, and a refill within 16 cycles of the configuration write may use either setting.

Class shares
~~~~~~~~~~~~

Classes that stay eligible are served in proportion to their weights, exactly in every reload
period. A window of N grants made while only the classes of a set S have candidates, all of them
at every cycle, spans whole reload periods and at most two partial ones. For a class of weight w
in S, with W the sum of the weights of S, the grants g in the window therefore satisfy
abs(g - N w / W) <= 2 w (W - w) / W. A cycle without a grant may end a reload period early, so
the run multiplies the bound by one more than the number of such cycles in the window. A class
of weight 0 must get no grant.

Class order
~~~~~~~~~~~

While every class is eligible in every cycle, the class served next is decided by the weight
counters and the last class granted. The counters are not visible, so the testbench starts from
every state that the counters and the last class could be in and keeps, at each grant, the states
that predict the class granted. The run fails when none is left. A cycle without a grant starts
the tracking again. Within a class, the queue granted next must be the next of the class's busy
queues after the last one granted, because every busy queue of the run is eligible again long
before its turn comes.

Tokens
~~~~~~

The phase of the 256-cycle refill is not visible at the ports. The model keeps a token counter for
each of the 256 possible phases and drops a phase once a grant would have been illegal under it. A
multicast grant fails only when no live phase leaves its fanout class with tokens. Over a window
of n refill periods, a class's charges are at most its limit, plus n + 1 times the lesser of the
refill and the limit plus eight charges, plus eight charges for the grants that a fanout class
may make in the eight cycles after a grant before its debit is seen.

Runs
----

``+test=NAME`` selects a test, and ``+test=A,B`` runs tests A and B in turn in one simulation.
Each test after the first starts as the first does: the testbench stops offering beats and
credits and stops checking, and once the last beat offered has gone it starts its bookkeeping, its
stimulus seed and the model afresh. The test's power-up then applies both resets (see Power-up).
Each test has its own watchdog, counted from its start, and prints ``TEST NAME PASS`` or ``TEST
NAME FAIL`` with its mismatches. The run's last line is ``BENCH PASS``, or ``BENCH FAIL`` with the
mismatches and the tests that failed.

Sign-off's bench takes twelve runs at most: the entries of ``bench.plusargs`` in ``design.json``,
each named after its plusargs. ``tb/run_bench.sh`` runs the same twelve by default.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - run
     - tests
   * - ``test=workload``
     - ``workload``
   * - ``test=fanout,copy_debt,copy_turns,copy_headless``
     - ``fanout``, ``copy_debt``, ``copy_turns``, ``copy_headless``
   * - ``test=latency,head_rhythm,headless_bound``
     - ``latency``, ``head_rhythm``, ``headless_bound``
   * - ``test=reset_east,core_reset,short_reset,verilator+rand+reset+2,verilator+seed+1``
     - ``reset_east``, ``core_reset``, ``short_reset``, from Verilator's random power-up values
       with seed 1
   * - ``test=fab_reset,credit_pair``
     - ``fab_reset``, ``credit_pair``
   * - ``test=config``
     - ``config``
   * - ``test=shares,quantum_shares``
     - ``shares``, ``quantum_shares``
   * - ``test=debt``
     - ``debt``
   * - ``test=tokens``
     - ``tokens``
   * - ``test=refill``
     - ``refill``
   * - ``test=rounds,reset_audit,late_refresh``
     - ``rounds``, ``reset_audit``, ``late_refresh``
   * - ``test=sweep``
     - ``sweep``

Tests
~~~~~

Each test is named after the plusarg that runs it alone.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - test
     - what it checks
   * - ``test=workload``
     - Sustained saturated traffic with credits at the full north rate, in three phases of 2,500
       cycles: 128 unicast queues over every lane with 8 multicast queues of fanout 4, then
       unicast to destinations 0, 8, ..., 56 of every class (lane 0 alone) with credits spread
       over all 512 unicast queues, then the same traffic with credits for the lane 0 queues alone.
       Every credit carries 4,096 bytes. Every busy multicast queue must be granted in each
       phase, and no busy unicast queue with credit and no multicast debt may be passed over
       while its class spends, after the queue's head arrived, more than three times the sum of
       its busy queues' quanta plus 255 bytes (two whole rounds). Prints ``grant_rate_pct``
       (DR-1). This run gives the activity for power.
   * - ``test=fanout``
     - Eight multicast queues of one class with a group of all 64 destinations and 128-byte cells,
       credits of 256 bytes at the full north rate for the destinations of that class. The copies
       charge each of those queues 16 bytes a cycle and the credits bring it 3.6, so every balance
       is in debt and every credit fails its credit test. Prints ``copies_per_cycle_x100`` (DR-1)
       and fails below 800. All 64 balances must be in debt at the end of the window, and every
       multicast queue must be granted in it.
       Then 40 group table writes while eight multicast queues of class 1 saturate the lanes,
       alternating between a group of 56 destinations (all but 48 to 55) and a group of one
       destination outside the probes, so that a grant reading the table in the cycle of a write
       is charged 55 copies too many or too few (DR-5). Sixteen class 1 unicast probes carry the
       charges in their credit balances. With multicast and credits stopped, each probe must
       spend the credit that the model holds for it, while class 1 queues on destinations 48 to
       55 take 256-byte cells on a quantum of 64, so that their grants prove the advances that
       show every copy landed. Then a credit that brings each probe to a balance of exactly 0
       must give no grant, and one more byte must give exactly one.
   * - ``test=latency``
     - One queue at a time, unicast in every class and lane and two multicast queues, each with
       deficit and credit left and nothing else in the block. Every grant must come exactly 6
       cycles after its head update. Prints ``head_to_grant_cycles``. Then every unicast queue,
       one of each class at a time, takes two 256-byte cells, each announced before a credit of
       exactly one cell arrives. The second cell needs a round advance that only the queue's
       waiting head can ask for, and each cell must be granted within 300 cycles of its credit.
       Last, two pairs of classes set up alike (3 and 4, then 2 and 4), each class on a quantum of
       64 bytes with queues of 64-byte cells on destinations 0 and 9 and one of 256-byte cells on
       destination 1, and nothing else in the block, for 3,000 cycles. Each queue must take a like
       share of what its twin in the other class takes (see Readings).
   * - ``test=core_reset``
     - Core reset asserted twice between ``core_clk`` edges in mid-traffic, with beats offered.
       ``west_ready`` must be low 20 ps after ``core_rst_n`` falls and at every edge while it is
       low (DR-7). After release ``west_ready`` must rise within 64 to 96 cycles, the beat offered
       when it rises must be the first transferred and take effect, the sequence number restarts
       at 0, a credit sent after the rise is applied exactly once (two cells on a two-cell
       credit), and credits sent only during the reset are dropped. The last configuration write
       before each reset moves multicast queue 0 to an empty fanout class. After the reset no
       multicast queue may be granted before a refill is written, and queue 0 must be granted
       once its own fanout class (0) is refilled.
   * - ``test=fab_reset``
     - Fabric reset asserted twice between ``fab_clk`` edges in mid-traffic, where every credit pays
       exactly one cell. Grants go on during the reset, credits on the first two ``fab_clk``
       edges after release are dropped, the credit on the third is applied, and once the credits
       stop every queue spends exactly what it was sent (DR-6). Then one class 6 queue in each
       lane takes a single credit of 16 or 32 KB plus one to eight cells, so that its pending sum
       has bit 14 or 15 set, and must be granted exactly that many 256-byte cells. A class 3 queue
       of lane 0 then takes a credit of 8,388,351 bytes and, in an update of its own, one of 1,000
       bytes, which takes its balance past 2^23 - 1, and must be granted on the saturated balance.
       Last, pending sums held in a busy lane: 32 queues of lane 0 (destinations 16, 32, 48 and 56
       of every class) keep it busy with the charges of 1-byte cells, while the destination 8 queue
       of each class, which passes its credit test and has no head, takes two credits whose amounts
       differ from class to class, the second round of credits in the reverse class order. Once the
       lane is quiet, each must be granted exactly the 256-byte cells that its total pays, which is
       one byte past a whole number of cells.
   * - ``test=config``
     - Quantum, class weight, group table, fanout class, refill and limit writes during traffic.
       A multicast queue moved to an empty fanout class stops after one refill period and resumes
       when the class is refilled. A global control write starts a walk with no unicast grant
       while multicast grants go on, and afterwards every busy unicast queue with credit and no
       multicast debt is granted before its class has completed the rounds that its quantum
       needs for one cell (DR-9). A round is counted complete once the class has spent, since the
       walk, its queues' quanta plus 255 bytes each. Grant enable cleared stops every grant.
       Beats of type 10 and 11, head updates of queues 600 and 1023 and configuration data beats
       that look like head updates are ignored. Multicast queues 24 and 63, which share the low six
       bits of 600 and 1023, hold heads on an empty fanout class while those updates arrive, and
       their grants after a refill must carry their own heads.
   * - ``test=shares``
     - All 512 unicast queues busy with 1-byte cells on the reset quantum of 256 bytes, so that no
       round advance falls inside a window. The reset weights over 1,000 grants, weights 1, 3, 0,
       2, 5, 1, 4, 2 over 3,000 grants, then 4, 1, 0, 2, 1, 3, 2, 5 over 2,100 grants after a change
       during traffic, each against the exact share bound (DR-2). Every grant must also follow the
       weighted round-robin order of the classes, and each class must serve its 64 queues in
       round-robin order (see Class order). Four more weight sets (4, 4, 3, 3, 2, 2, 1, 1), (4, 3,
       3, 2, 2, 1, 1, 1), (3, 1, 1, 1, 1, 1, 1, 1) and (2, 1, 1, 1, 1, 1, 3, 1), over 600 grants each,
       leave class 7 spent while the last class granted is each of classes 0 to 6 and only classes
       before it still hold a count. Tracking starts 100 cycles after the weight writes have
       been transferred, so that counts left from the old weights are spent. Last, with every
       weight at 0, 400 grants must follow the plain round-robin order of the classes, each class
       taking one eighth of them.
   * - ``test=debt``
     - Class 3: a queue with credit and no deficit is granted five times in a row past a queue
       with deficit and no credit and an idle queue with deficit (second review). Class 5: 16
       reference queues and one queue that two multicast queues charge twice a round, under the
       round audit for 4,000 cycles (DR-3, and DR-4 through the reference counts, since every
       round ends with a charge in flight). Classes 1 and then 6 on a quantum of 64 bytes, each
       under the round audit for 3,000 cycles, about 86 rounds, so that the class round passes 32
       and wraps: 16 reference queues of 64-byte cells, one queue of 256-byte cells in each lane,
       which is in debt for three rounds after each grant, and one queue of 128-byte cells on a
       quantum of 128 in each lane. The quanta are written right after the global control write
       that holds grants, so the first of them reach the lanes during its recompute walk. Then
       every unicast queue in deep debt: in 8 steps, eight queues of each class (destinations
       ``8s`` to ``8s + 7``) take 256-byte cells on a quantum of 64 bytes for 1,200 cycles, and
       each must get a like share of its class. The medians of the steps, added for each class,
       must be like too (see Readings). The run starts with a class 7 queue whose quantum is cut
       to one byte before its class has had a head since core reset. Its deficit is then 0, so
       its second 256-byte cell needs 256 advances after its first, which the model's deficit
       bound checks.
   * - ``test=tokens``
     - One fanout class shared by two multicast queues of two classes, first with refill 2,559
       and limit 8,192, then refill 30,133 and limit 6,746, against the window bounds. Unicast
       probes on the group's destinations in both classes, paid slightly more than the copies
       take, see the per-copy charges. Then 11 phases give each of the 32 fanout classes a
       refill and limit of a single bit, 32 to 32,768 bytes, so that over the phases every class
       has each of bits 5 to 15 alone. Multicast queue ``m`` of fanout class ``m`` sends 1-byte
       cells to one destination and must be granted in a 520-cycle window of every phase. A
       limit of 0 with a refill of 65,535 empties every counter between phases. Last, sixteen
       multicast queues of fanout class 5 with 1-byte cells can spend at most 256 bytes a
       period, so with a refill of 300 and a limit of 600 the class never runs out, and its
       grants in 2,048 cycles must reach at least nine tenths of those with unlimited tokens.
   * - ``test=refill``
     - The refill ledger (see Exact refills) over two phases of all 32 fanout classes. In 10
       periods the classes take refills of 1, 2, 3, 5, 7, 8, 16, 17, 24, 30 and 31 bytes and 32 to
       65,535 bytes, with cells of 1 to 256 bytes and a limit that never binds. In 8 more periods
       limits of 1 to 13 bytes cap refills of up to 65,535, one class has a limit of 0 and one a
       refill of 0. Last, a refill that falls due while its class is debited: sixteen multicast
       queues of fanout class 5 with 1-byte cells spend at most 256 bytes a period, so from an
       empty counter with a refill of 300 and a limit of 600 the class never runs out, and its
       grants in 2,048 cycles must reach 95% of those with unlimited tokens.
   * - ``test=rounds``
     - Round wrap: the 64 queues of lane 0 take 256-byte cells on a quantum of 64 bytes, so each
       is in debt for three rounds after its grant, every class advances in quick succession and
       the lane's charges leave few slots for refreshes. For the first 1,500 cycles a multicast
       queue of each class copies to the eight lane 0 queues of its class. The queues of a class
       are alike, and over 5,000 cycles each must take a like share of it (see Readings), so that
       a word which falls 64 rounds behind and loses its catch-up would fall short. The classes,
       of equal weight, are alike too, and each must take a like share of the lane's grants.
   * - ``test=reset_audit``
     - Round audit of every class from core reset, where every deficit is 0: in each lane of
       each class one reference queue of 1-byte cells on a quantum of one byte, and queues of
       256, 192 and 128-byte cells on a quantum of 64 bytes, in debt for three, two and one
       rounds after each grant. Every class makes at least 76 rounds, so its round passes 32
       and 64, and no queue spends more than its quanta of the rounds counted.
   * - ``test=sweep``
     - Every queue once. Of the unicast queues outside destination 63, every second one gets
       credit for exactly two 100-byte cells and must be granted exactly twice, and its neighbours
       get a head and no credit and must never be granted. The credits are sent after grants are
       enabled, so that each one is taken by an update of its own while the lanes carry charges.
       All 64 multicast queues copy to destination 63 alone under fanout classes whose random
       refills (256 to 1,279 bytes) ration them, and each must be granted. Then all those unicast queues get 256-byte cells, and in
       every class destinations 8, 17, 26 and 35 a quantum of 512 and destinations 20, 29, 38
       and 47 a quantum of 128, written during traffic. The other queues of each class are
       reference queues of its round audit for 2,500 cycles, and the special ones must take two
       cells a round and one cell every second round. Every reference queue must be granted at
       least twice in the audit, so that no class stalls.
   * - ``test=copy_turns``
     - Multicast turns in a lane saturated by unicast charges. Every class at weight 1. The 64
       unicast queues of lane 3 (destinations 3, 11, ..., 59 of every class) have a quantum of
       4,095, 8,388,607 bytes of credit and 1-byte cells. Group 7 holds those 8 destinations, and
       multicast queue ``8c`` of each class ``c`` sends 1-byte cells on it, with refills of
       65,535 and limits of 8,388,607. Each class's round robin then holds 9 busy candidates of
       72, so multicast is due one grant in nine (Arbitration), and over 4,000 cycles it must
       take at least 0.8/9 of the grants. The model's credit check covers grants on credit that
       earlier copies have spent, within its copy-landing tolerance.
   * - ``test=quantum_shares``
     - Deficit round robin by quantum. Destinations 0 to 31 of class 0 with 256-byte cells and
       8,388,607 bytes of credit, each next head sent in the cycle after its grant is seen. The
       others keep a quantum of 256, and destination 0 takes 512, 1,024 and 2,048 in three phases
       of 6,000 cycles. Its bytes must be 2, 4 and 8 times the mean of the others, within 5%.
   * - ``test=head_rhythm``
     - Head update to first grant under the queue manager's fastest rhythm. One unicast queue
       (quantum 4,095, ample credit) and then one multicast queue alone, with 1-byte heads, each
       transferred in the cycle after the grant of the one before. Each of 90 heads after the
       first must be granted at most 7 cycles after its transfer, counted as in
       ``test=latency`` (the specification's limit).
   * - ``test=headless_bound``
     - The bound for a credit whose queue waits for it (Flow control). Four multicast queues of
       class 6 copy 1-byte cells to the seven other destinations of lane 0, so that the lane has a
       copy to make in every cycle, and none of them charges the probe, the class 2 queue on
       destination 40. In each trial a 16-byte copy puts the probe in debt, and once it has landed
       a credit of 17 bytes repays it. In 64 trials the probe has no head when the credit comes,
       and its head is transferred 300 to 363 cycles later, once in every phase of a 64-cycle
       period. Its grant must follow within 80 cycles of the head's transfer. In 16 more trials the
       head is transferred 4 to 139 cycles before the credit, and the grant must follow within
       300 cycles of the credit's ``fab_clk`` edge. Prints the worst of each. The test fails if the
       lane takes fewer than 95 busy copies per 100 cycles.
   * - ``test=copy_debt``
     - Copy charges with every balance in debt and credits to random queues. Groups 0 to 3 hold
       all 64 destinations, and multicast queues 0, 4, ..., 60 send cells of 1 to 4 bytes on
       them with ample tokens. No unicast queue has a head or credit of its own, and the north
       port carries a 1-byte credit for a random unicast queue on every ``fab_clk`` edge. Over
       2,000 cycles the copies must reach 800 per 100 cycles, as in ``test=fanout``.
   * - ``test=copy_headless``
     - Copy charges while credits go to queues that have no head, most of them in classes that no
       copy charges. Every class keeps its reset weight of 1, and groups 0 to 3 hold all 64
       destinations. Multicast queue ``8c`` of each class ``c`` first sends four 256-byte cells, so
       that every unicast balance is 1,024 bytes in debt. Then multicast queues 0 to 7 send cells of
       1 to 4 bytes with ample tokens, so that their copies charge class 0 alone, and after 1,000
       cycles the north port carries a 1-byte credit for a random unicast queue of any class on
       every ``fab_clk`` edge. Every balance must stay in debt, and over the 8,000 cycles after the
       credits start the copy charges must reach 800 per 100 cycles.
   * - ``test=credit_pair``
     - Two full credits in one pending sum. Single copies take the class 2, destination 33
       queue to a balance of exactly -8,388,507. Credits of 8,388,607 bytes then come on two
       consecutive ``fab_clk`` edges, so the balance saturates at 8,388,607, and a 100-byte head
       and then a 1-byte head must both be granted (North credit word).
   * - ``test=short_reset``
     - Core reset pulses that hold no ``core_clk`` edge. A head update is offered when
       ``core_rst_n`` falls 60, 200, 330 or 460 ps after an edge and rises 300 ps later.
       ``west_ready`` must be 0 at every edge up to the 70th after the rise, no beat may be
       transferred there, and the head must then be transferred and, on a credit sent after
       ``west_ready`` rises, granted (Resets).
   * - ``test=reset_east``
     - ``east_valid`` at every ``core_clk`` edge while ``core_rst_n`` is low: from power-up,
       where both resets fall before the first edge, and in two core resets that fall 0.3 and
       0.7 of a period after an edge while a grant leaves every cycle. Its run starts from
       Verilator's random power-up values (``+verilator+rand+reset+2``, seed 1) with the test
       first, so that its power-up is the run's. Later in a run, its power-up is the reset of a
       quiet block. The gate-level runs put their own starts after these plusargs, which then
       give way.
   * - ``test=late_refresh``
     - Late refreshes (Deficit rounds). Four multicast queues of a busy class copy 1-byte cells
       to every destination of one lane, so that the lane always has a copy waiting and
       refreshes the words of other classes only late. In each class under test a probe queue
       on the lane's highest word takes 256-byte cells on a quantum of 64 bytes, and two pace
       queues in lanes 1 and 2 take 64-byte cells on a quantum of 64, one grant a round. Between
       two grants of a probe 16 to 20 rounds must pass, because its word is refreshed at every
       16th advance and never falls more than 17 rounds behind. The pace grants count each gap
       within one round, and the rounds of the whole span within one. Lanes 0, 3 and 5 are
       tested in turn for 2,500 cycles each, with classes 1 to 3, 4 to 6, and 7 and 0.

Power-up
--------

Every test starts with the same power-up. Both resets fall a quarter of a core period after time
zero, before the first edge of either clock, so that both reset synchronizers clear from any
power-up state. ``core_rst_n`` rises 0.4 core periods after the tenth ``core_clk`` edge, and
``fab_rst_n`` 0.3 ``fab_clk`` periods after that. A later test of a run has them fall a quarter
period after a ``core_clk`` edge.

The RTL's assertions are held off from time zero until every unit reset is set, and they are never
held off again, so they judge the release at power-up, every later reset, including those between
the tests of a run, and all traffic. The unit resets of ``elig_arb``, ``fanout`` and the lanes come
from ``reset_stage`` registers without reset. The core reset synchronizer clears as ``core_rst_n``
falls, and each ``reset_stage`` register takes the reset on the next ``core_clk`` edge
(``UNIT_RESET_EDGES`` = 1 in the testbench). The assertions are armed a tenth of a core period after
that edge. At the edge itself a register that powered up as released still reads so, and Verilator
evaluates ``disable iff`` before the updates of the edge, so an assertion there would judge the
unit's power-up state.

Gate-level runs
~~~~~~~~~~~~~~~

The ``gatesim`` check of ``signoff`` repeats the twelve runs on a netlist from three random starts
(seeds 1 to 3) and from all ones. On the lane it simulates the lane's netlist as
``g_lane[0].u_lane`` and the rest of the top in RTL. On the top it simulates the top's netlist with
its eight lanes in RTL. The top's configuration also names the lane's LEF, Liberty views and GDS,
which are written only from the lane's tree or final database, so the top's runs below used the
same configuration without them. Before the assertions were held off at power-up, the runs stopped
at the first ``core_clk`` edge (reported at 1 ns).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - netlist
     - assertions armed from time zero
     - assertions armed after the unit reset edge
   * - lane, synthesized (12,727 cells)
     - 0 of 12 runs pass. All 12 stop from seed 3 and all ones on ``a_grant_onehot`` in
       ``elig_arb``
     - 12 of 12 pass from all four starts
   * - top, synthesized (66,520 cells), lanes in RTL
     - 0 of 12 runs pass. All 12 stop from all ones on the lane's assertion that initialization and
       a recompute walk never run together (``update_lane.sv``, line 759)
     - 12 of 12 pass from all four starts

The arming point was seen to matter, and the assertions were seen to judge every later reset and
the traffic, on the lane's netlist from all ones with these bad inputs.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - bad input
     - result
   * - ``UNIT_RESET_EDGES`` = 0, assertions armed before the first edge
     - all 12 runs fail from seed 3 and all ones on ``a_grant_onehot``
   * - an added assertion in ``elig_arb`` that no grant is ever made, disabled in reset
     - ``test=latency`` fails at 441 ns, at its first grant
   * - an added assertion that the unit reset never falls
     - ``test=workload`` fails at 15 ns, at the release after power-up
   * - an added assertion that the unit reset falls only once
     - ``test=core_reset`` fails at 954 ns, at the release after its first mid-traffic reset, and
       ``test=fab_reset``, which has no later core reset, passes

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - figure
     - test
     - definition
   * - ``grant_rate_pct``
     - ``test=workload``
     - East grants divided by core cycles over the three measurement phases (7,500 cycles), times
       100, rounded to the nearest integer.
   * - ``copies_per_cycle_x100``
     - ``test=fanout``
     - The sum, over the multicast grants of a 2,000-cycle window with credits at the full north
       rate on balances in debt, of the number of bits set in the group bitmap that the grant
       reads, divided by the window's core cycles, times 100, rounded. The goal is 800.
   * - ``head_to_grant_cycles``
     - ``test=latency``
     - The largest number of ``core_clk`` edges from the edge that transfers an uncontended head
       update to the edge that samples ``east_valid`` with its first grant, over 30 head updates.
   * - ``cycles``
     - ``test=workload``
     - Core cycles in the measurement phases.

Runs that failed on the RTL
---------------------------

The case below failed on RTL e1c06b4 and passes since the fanout-class counter takes its refill
and a debit in one update (commit 2ccde87).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - run
     - failure on e1c06b4
   * - ``test=refill``
     - Fanout class 5, debited in almost every cycle and refilled by 300 bytes a period, got
       1,200 grants in 2,048 cycles against 2,048 with unlimited tokens. A refill that fell due
       while its class was debited in every cycle of its slot was lost for that period, so the
       counter ran out every second period.

The tests below failed on RTL 2014ded, in five of the twelve runs, while the older tests of those
runs passed. They pass on the RTL that mends them: charges and copies in turn in each lane, failed
credits after charges and copies until aged, the unicast charge sent from G1, 24-bit pending sums,
a charge in flight holding its class's advance, and ``west_ready`` and ``east_valid`` cleared by
``core_rst_n`` with their D inputs held by the synchronized reset. That RTL first failed the
latency run's ``classes_alike`` phase (destination 1 of classes 3 and 4 took 68 and 54 grants,
bound 1.25), because lowest-word-first refreshes starved class 4's words. It passes since lanes
take the classes' refreshes in turn (65 and 65).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - test
     - failure on 2014ded
   * - ``test=copy_turns``
     - Multicast took 0 of 4,000 grants, against at least 356.
   * - ``test=quantum_shares``
     - Destination 0 took 1.94, 2.00 and 2.00 times the mean bytes of the others, against 2, 4
       and 8.
   * - ``test=head_rhythm``
     - The unicast queue's heads were granted 8 cycles after their transfer (90 of 90). The
       multicast queue's took 6.
   * - ``test=copy_debt``
     - 704 copy charges per 100 cycles, against 800.
   * - ``test=credit_pair``
     - 1 of 2 heads granted. The 1-byte head was not granted within 400 cycles.
   * - ``test=short_reset``
     - ``west_ready`` was 1 at the second edge after the rise for every offset, the beat was
       transferred there, and none of the four heads was granted.
   * - ``test=reset_east``
     - ``east_valid`` was 1 at the first edge after each reset in traffic (2 of 22 edges with
       ``core_rst_n`` low), and at the first edge of power-up from seeds 1, 2, 4 and 5 of 1 to 6.
       Seed 1 is its run's.

``test=copy_headless`` failed on RTL 79efaf9 at 740, 744, 740 and 740 copy charges per 100 cycles
over seeds 1 to 4, against 800, and passes at 800 since an aged credit takes a slot only while its
queue has a head.

Readings and open questions
---------------------------

The specification leaves these points open. The testbench takes the reading given.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - question
     - reading
   * - After a reload, is the first class in order with an eligible candidate served even if its
       weight is 0?
     - No. A class of weight 0 is served only when no class of nonzero weight has a candidate.
   * - How many cycles after a charge, credit or refill do the flags show it?
     - The tolerances in the table above. For a copy the interface gives 128 cycles plus the
       updates of walks, late refreshes, quantum writes and aged credits in its lane. The model's
       ``copy_landing_cycles`` is 128 and leaves those additions out, so a run that combines a
       walk or late refreshes with copies to a balance near zero could fail on a grant that the
       interface allows. No run of the bench has done so. Set to 12, well under the copies' real
landing time, it fails ``test=fanout`` (78 probe grants on balances of exactly 0) and
``test=tokens`` (unicast queue 340 granted with its balance at most -624), so the bound is
checked where copies meet small balances. For a credit whose queue fails its credit test the
interface gives 300 cycles from its transfer, or 80 from a later head update. The model's 32
counts such a queue as holding its class's round back long before the lane has applied the
credit, so a class could advance where the model does not allow it, and a deficit check could
then fail on a grant that the interface allows. No run of the bench has done so.
   * - When does ``west_ready`` rise after core reset?
     - Between 64 and 96 cycles after the first ``core_clk`` edge with ``core_rst_n`` high.
   * - Which credits near the end of core initialization are dropped?
     - Those sampled more than 8 core cycles before ``west_ready`` rises are dropped. Later ones
       may or may not be applied. Every one sampled after the rise is applied.
   * - Which credits does a fabric reset empty from the FIFO?
     - Any sampled on the last 8 ``fab_clk`` edges before ``fab_rst_n`` falls may be lost.
   * - Is the grant on the first ``core_clk`` edge after ``core_rst_n`` falls valid?
     - No. ``test=reset_east`` requires ``east_valid`` to be 0 at every edge while ``core_rst_n``
       is low. ``test=core_reset`` still takes a grant at that edge as valid and judges the
       edges from the second on.
   * - How long is a recompute walk while the lanes also apply copies?
     - At least 64 cycles. The check covers only the first 64 cycles after the data beat.
   * - Can a refresh after a round advance reach a word before that word's charge from the
       previous round, so that the cap at one quantum is applied before the charge?
     - No. Each charge counts against the round in which it was granted, as the specification
       states, and the round audit relies on it.
   * - Does the grant pipeline keep the spacing of grants between arbitration and the east port?
     - Yes. Lags given in cycles at the arbiter are applied unchanged to cycles on the east port.
   * - Which class is served when every weight is 0?
     - Every cycle reloads, so the first class with a candidate after the last one granted. The
       classes take turns.
   * - Can a share check see a word that falls 64 rounds behind?
     - Only when it loses much. Such a word gets no catch-up at one update, at most three quanta,
       which the share bound of queues alike does not resolve. ``test=rounds`` passes on RTL
       e1c06b4, although a simulation of the same run that traced the lane's round inputs found
       lane 0 words updated up to 77 advances after their previous update.
   * - How evenly do queues alike in deep debt share their class?
     - Each gets at least two thirds of the class median less two cells and at most 1.5 times
       the median plus two cells. The shares are not exact, because a word refreshed after more
       than three advances gets only three quanta, and a lane refreshes its lowest words first.
       Queues with multicast debt are left out.
   * - How evenly do classes alike and of equal weight share the grants?
     - In ``test=rounds`` each class's total is held to the same bounds as a queue, around the
       median class. In ``test=debt`` the medians of the deep-debt steps, added for each class,
       are within a factor of 1.25 of the middle class (the fifth of eight). In the pairs of
       ``test=latency`` each queue's grants are within a factor of 1.25 of its twin's. A class's
       number decides only its place in the refresh order of a lane and in the arbitration
       order, which moves the totals by a few percent in these runs (96 and 97 grants, 86 and
       86, and class medians of 88 to 95 against a middle class of 92 on RTL ce17f12).

Surviving mutants
-----------------

The ``signoff`` mutants run on RTL e1c06b4 caught 28 of 30 mutants and 16 of 20 in control
logic, against 26 and 14 before the tests for the pending sums of 16 KB, the head updates of
invalid queues, the weight sets of ``test=shares`` and the class 1 audit of ``test=debt``. On the
RTL with the round-wrap and refill fixes, with the model that counts a copy once it is known to
have landed, it catches 27 of 30 and 16 of 20. The lane 3 refresh-age mutant is now caught by
``test=debt``. The mutants below survive. The first four change nothing at the ports, and the
last one nothing that the interface chapter specifies, so no test can catch them. The other two
change what the ports show only within the tolerances, and they remain open.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - why the ports do not show it
   * - ``clock_gate`` of one pending-sum word in ``credit_pending``, gated clock inverted
     - The word is written at the falling edge of its write cycle with the same data, and every
       read in that cycle is forwarded from ``write_amount``. Only the timing of the path
       changes.
   * - ``u_head_mc`` write mask bit 32 stuck at 1
     - The multicast head array holds one queue in the low half of each word, and
       ``grant_out`` reads only bits 31:0 of it. Bit 32 is never read.
   * - ``update_lane`` of lane 0, ``if (quantum_arrives)`` inverted on ``quantum_word``
     - The registers load one edge late, from the configuration register, which holds the same
       write until the next data beat two edges later. The lane reads them in the cycle after
       that load, because only initialization can delay a quantum write and ``west_ready`` is
       low throughout it.
   * - ``update_lane`` of lane 5, ``bank_read`` also during initialization
     - Initialization replaces the read data by the reset values, so the extra read is unused.
   * - ``update_lane`` of lane 1, ``sweep_start`` without its advance and waiting terms
     - Urgent refreshes start as soon as the refresh age reaches 15, a few cycles early. Charges
       in the lane wait a few cycles longer, which no share or latency bound resolves.
   * - ``lowest_select`` of lane 5's urgent refreshes, bit 63 of ``~below`` stuck at 0
     - Word 63 (destination 61 of class 7) is never chosen for an urgent refresh, so a late
       refresh of it waits for a slot with nothing else to do, which every run leaves lane 5
       within a few cycles. A run like ``test=rounds`` on lane 5, with destination 61 of class 7
       in debt, should hold class 7 for good.
   * - ``class_round_robin`` of class 4, reset of the last winner lost
     - Core reset does not clear the round-robin pointers in the interface chapter's list, so a
       pointer kept across a reset is no fault at the ports.

Lane mutants
~~~~~~~~~~~~

The lane's own draw (``signoff/lane.toml``) mutates the update lane module, so every lane of the
top's bench carries the mutant. On RTL ce17f12 with the bench of commit 2386a4a it caught 18 of
30 mutants and 16 of 20 in control logic. The tests below raise it to 27 of 30 and 19 of 20. The
top's draw catches 28 of 30 and 16 of 20 before and after them.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - mutant
     - caught by
   * - ``credit_pending``, the write decode of word 57 (class 7, index 1) with bit 3 stuck at 1,
       so that the sums of word 49 (class 6) are written into it
     - the pending sums of ``test=fab_reset``: 34 cells against 38
   * - ``credit_pending``, the clock gate of word 33 with its latch inverted
     - the pending sums of ``test=fab_reset``: 10 cells against 26
   * - ``deficit_update``, bit 17 of the saturation sum of the credit balance inverted
     - the saturated balance of ``test=fab_reset``, never granted
   * - ``update_lane``, bit 5 of class 6's round stuck at 0 in the round of updates without a
       charge
     - the class 6 audit of ``test=debt``: 4,096 bytes spent in at most 62 rounds, bound 4,031
   * - ``update_lane``, bit 6 of the quantum in the compute stage stuck at 1
     - the round audits of ``test=debt`` and ``test=sweep``, which now bound a queue by its own
       quantum
   * - ``update_lane``, the advance term of class 1's round inverted in updates without a charge
     - the class medians of ``test=debt``: 123 against a middle class of 93
   * - ``update_lane``, class 2's sweep without its advance and waiting terms
     - the pair of classes 2 and 4 of ``test=latency``: 96 and 72 grants
   * - ``update_lane``, bit 3 of the registered advances stuck at 0, so that class 3's charges
       arriving in the cycle after an advance count against the new round
     - the pair of classes 3 and 4 of ``test=latency``: 122 and 50 grants
   * - ``update_lane``, bit 8 of the deficit written by initialization inverted
     - the class 7 queue on a quantum of one byte at the start of ``test=debt``, granted on a
       deficit of at most -246
   * - ``update_lane``, walk slots taken while a quantum write waits (control)
     - the class 1 audit of ``test=debt``: a reference queue that kept its quantum of 256
   * - ``update_lane``, late refreshes never ahead of charges (control)
     - the class shares of ``test=rounds``: 785 grants against a median class of 200
   * - ``update_lane``, class 1's sweep stuck at 1 (control)
     - the class medians of ``test=debt``: 120 against a middle class of 82

These survive.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - why the runs do not show it
   * - ``charge_queue``, the queued words marking slot 6's word in place of slot 2's
     - A charge held in slot 2 does not block an urgent refresh of its word, so the refresh can
       overtake it, and the late word no longer keeps charges first. Each such event lowers the
       word's deficit by at most the charge, and it needs a lane busy with charges and late
       refreshes at once. ``test=rounds`` moves by at most two grants a queue.
   * - ``update_lane``, class 1's refresh waiting stuck at 1
     - The age is never cleared, so class 1 sweeps every 15 advances even when its refreshes
       keep up, and its round is held while the lanes serve them. Only the timing of the holds
       changes: the class medians of ``test=debt`` reach 1.13 times the middle class.
   * - ``credit_pending``, no credit taken in an update of its own (control)
     - A credit of a queue that passes its credit test waits for the next charge, copy, refresh
       or walk of its word, which takes the pending sum with it. The balance already passes, so
       the flags do not change, and both sums saturate at the same end.

On the mended RTL the lane's draw caught 25 of 30 mutants and 16 of 20 in control logic
(lane-7). With ``test=late_refresh`` it catches 27 of 30 and 17 of 20 (sign-off of the lane's
bench and mutants at commit a58ebaf). The class 2 sweep mutant of the first table survives the
pair of classes 2 and 4 of ``test=latency`` on the mended RTL (63 and 63 grants).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - result on the mended RTL
   * - ``update_lane``, class 2's sweep without its advance and waiting terms
     - caught by ``test=late_refresh``: the class 2 probe is granted every 15 rounds, 12 times
       in 180 pace grants against at least 191
   * - ``update_lane``, class 1's refresh age counting cycles in place of advances
     - caught by ``test=late_refresh``: the class 1 probe waits 40 and 37 rounds, and 5 and 6
   * - ``update_lane``, late refreshes never behind a charge of their own word (control)
     - caught by ``test=late_refresh``: no probe is granted again, because its late word waits
       for its own charge
   * - ``update_lane``, bit 3 of the registered advances stuck at 0, so that class 3 has no
       block in the two cycles after an advance
     - Survives. A charge reaches its lane in the cycle after its grant, carrying the grant's
       round, and blocks its word from the next cycle, so no refresh in those two cycles can
       pass a charge of an earlier round. The mutant only lets class 3 refreshes take those
       slots, which moves the return of flags by up to two cycles.
   * - ``charge_queue``, the queued words marking slot 6's word in place of slot 2's
     - Survives, as in the table above.
   * - ``update_lane``, word 37 (class 4, index 5) always a refresh candidate
     - Survives. Refresh slots come only when no charge or copy waits, so the word's missing
       charge and class blocks never let a refresh pass a charge of an earlier round. Credits
       of queues that pass the credit test never get an update of their own, but the next
       update of the word takes the sum and the flags are already set. The phantom refresh
       takes class 4 turns in free slots, which slows other classes' refreshes only.

With the head scan (RTL 4143cb5) the draw falls on other points of the lane. lane-11's and lane-13's sign-off runs
caught 26 of 30 and 17 of 20. The survivors are the charge queue, registered advance and word 37
mutants above, the control mutant that takes no credit in an update of its own, and three new ones.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - why the runs do not show it
   * - ``credit_pending``, ``head_first`` stuck at 1 in the head bits' write enable
     - The lane then writes head bits before its first scan mark. Every unit's reset stage
       releases on the same edge, so the mark reaches the lane two cycles after reset, and the
       two bits written before it are zeros, written while no queue can have a head. The scan
       writes those words again 64 cycles later, before the lanes end initialization. Only a
       lane reset apart from the arbiter's would show the mutant, and the block has none.
   * - ``update_lane``, the charge and copy turn flipped whenever a charge or copy is picked,
       not only while both wait (control)
     - Each pick while both wait still flips the turn, so they still alternate. Only which of
       the two goes first after a stretch with one kind alone changes, by one slot.
   * - ``credit_pending``, ``clear_waiting`` stuck at 0 (control)
     - A credit whose queue fails its credit test is then never picked in the clear slot, but its
       word is still an idle candidate, so it is applied in the idle slot below refreshes, and an
       aged one still goes ahead of charges and copies. Only the order of such a credit against
       refreshes changes, which moves no flag past the bounds that the bench checks; no run holds
       refreshes waiting in a lane while a failed-test credit waits there, and no test is written
       for that order.

Revision B
----------

Revision B adds the full-cell credit bit (see the interface chapter, section Revision B). Its RTL,
model and testbench are not committed as such. ``make revb`` copies the frozen sources to
``build/revb``, applies ``eco/rtl.patch``, ``eco/model.patch`` and ``eco/tb.patch``, and writes
``build/revb/design.json`` and ``build/revb/lane.json``, which name the copies. The sign-off
configurations ``signoff/mcs_eco.toml`` and ``signoff/lane_eco.toml`` read those files.

The model reads bit 1 of global control as the full-cell credit bit and clears it on core reset.
From 8 cycles after the data beat of the write that sets it, the start of the walk's window, a
unicast grant needs an upper credit bound of 256 bytes, and earlier grants may follow either rule.
Only queues that pass the same test can hold a class's advance back. The testbench checks that
expect a grant on credit (the starvation watch, spent credit, service after a walk) take the least
balance that passes from the model.

The twelve runs of revision A run unchanged on revision B with the bit clear. Eight new runs set
the bit. Six of them are revision A runs in which every global control write, the first one just
after reset included, also sets the bit. They keep sentinel queues, a few queues that no other part
of the run touches, each with 1, 100 or 255 bytes of credit and a 256-byte head, which must never
be granted. Their figures print with the prefix ``full_cell_``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - run
     - what it checks
   * - ``test=full_cell_rule``
     - 48 unicast probes, six in each lane, kept busy with 256-byte cells, at balances of 0, 1, 255,
       256, 257 and 512 bytes with the bit clear, then of 255, 1, 255, 256, -1 and 511 bytes once
       the bit is set while they wait, then one byte more or one byte short of a cell, then 1 to
       255 bytes, and last with the bit cleared again. After each step every probe must have been
       granted exactly the cells that its balance pays under the rule in force, which the bench
       counts itself. A multicast queue copying to queues in debt must be granted with the bit set.
   * - ``test=full_cell_walk``
     - The review case DR-9 with the bit. Classes 0 to 6 take every grant with unicast and
       multicast traffic while class 7, on a weight of 0, holds 32 probes of 1, 100, 255 and 256
       bytes whose credit flags pass under the old rule. The bit is set in mid-traffic. No unicast
       queue may be granted during the walk, and multicast grants must go on. Class 7 then gets a weight of 1, and only the
       256-byte probes may be granted, once each. Clearing the bit again must give each of the
       others one grant. A probe granted before the write (a weight-0 class takes a cycle in which
       no other class has a candidate) is left out of both counts.
   * - ``test=full_cell_workload``
     - ``test=workload`` with seven sentinels, which the spread credits of its second phase leave
       out. Prints ``full_cell_grant_rate_pct``.
   * - ``test=full_cell_fanout``
     - ``test=fanout`` with eight sentinels. The probes are brought to 255 bytes, where they must
       not be granted, and one more byte must give exactly one grant each. Prints
       ``full_cell_copies_per_cycle_x100``.
   * - ``test=full_cell_latency``
     - ``test=latency``. Each cell of the second part is paid by a credit that brings the balance
       to 255 bytes, 48 cycles without a grant, and a last byte. Prints
       ``full_cell_head_to_grant_cycles``.
   * - ``test=full_cell_core_reset``
     - ``test=core_reset`` with the bit set again and eight sentinels held for 200 cycles before
       each reset. After each reset the bit must be clear, so the dropped queue's 64-byte cell is
       granted on a credit of 64 bytes.
   * - ``test=full_cell_fab_reset``
     - ``test=fab_reset`` with eight sentinels. Both reset probes hold 156 bytes first, so that only
       the probe credit completes a cell. The queues paid one 200-byte credit per cell need two
       credits for their first grant and keep 200 bytes when the credits stop. The pending sums of
       the busy lane pay one cell fewer, because the byte past the last whole cell pays none.
   * - ``test=full_cell_config``
     - ``test=config`` with eight sentinels, so that both of its walks and the grant-enable writes
       run with the bit set.

The function sign-off of both levels was run after ``make revb`` on the patches of commit f7442fd,
at commit fcfe3c1::

    signoff run signoff/mcs_eco.toml --only lock,design,bench,coverage,mutants -j 2 --out build/signoff/revb-function
    signoff run signoff/lane_eco.toml --only lock,design,bench,coverage,mutants -j 2 --out build/signoff/revb-lane-function

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - result
   * - lock, design
     - PASS at both levels
   * - bench
     - PASS, the twelve runs with the bit clear (16 of 16 items at the top, 15 of 15 at the lane),
       ``grant_rate_pct`` 100, ``copies_per_cycle_x100`` 800, ``head_to_grant_cycles`` 6
   * - coverage
     - PASS at both levels. At the top, lines 99.78% (913 of 915) and branches 99.11% (335 of
       338), against 99.8% and 99.1% from the twelve runs alone; every run with the bit set passed
       in it. At the lane, lines 99.44% (352 of 354) and branches 99.28% (137 of 138).
   * - mutants
     - PASS at the top, 28 of 30 and 16 of 20 in control logic, against 27 of 30 and 16 of 20 from
       the twelve runs alone. The survivors are two of the whole draw (a bit of a lane's
       unserved-refresh select, and one pending word's gated clock inverted) and four in control
       logic (a lane's urgent sweep start, its aged-credit wait, its quantum write and its first
       bank read). At the lane, 27 of 30 and 17 of 20, against 26 of 30 from the twelve runs
       alone, with revision A's survivors (see Surviving mutants).

The eight runs with the bit set were also run one by one from the bench that the top's check
built (``+test=full_cell_...``), and each printed BENCH PASS with ``full_cell_grant_rate_pct`` 100,
``full_cell_copies_per_cycle_x100`` 800 and ``full_cell_head_to_grant_cycles`` 6.

Each new run was also built against bad RTL and failed there.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - bad input
     - result
   * - revision A's RTL, which ignores the bit
     - every new run fails on grants that the model finds below 256 bytes: ``full_cell_rule`` 112
       mismatches and ``full_cell_walk`` 72 on the mended RTL; on the RTL before the mends
       ``full_cell_walk`` 69, ``full_cell_workload`` 14, ``full_cell_fanout`` 29,
       ``full_cell_latency`` 498, ``full_cell_core_reset`` 32, ``full_cell_fab_reset`` 52 and
       ``full_cell_config`` 16, which have not been repeated on the mended RTL
   * - revision B's RTL with no walk after a global control write
     - ``full_cell_walk`` fails with 183 mismatches, among them class 7 probes of 1 byte granted
       after the bit was set, and ``full_cell_rule`` with 40, probes left ungranted once the bit
       is cleared
   * - revision B's RTL whose bit has no reset
     - ``full_cell_core_reset`` fails twice (the dropped queue is not granted on 64 bytes after
       either reset), while ``test=core_reset`` passes

The checks leave these points open.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - point
     - gap
   * - where the runs count
     - The bench has at most twelve runs, so the eight runs with the bit set are an extra bench of
       the same testbench in both configurations. The ``signoff`` bench check does not run an
       extra bench, coverage and mutants do and require every run to pass, and a release counts
       none of it. The lane's function run (``lock,design,bench``) never sets the bit.
   * - the write's window
     - The RTL lets one arbitration after the register changes follow the old rule, and the model
       accepts either rule for 8 cycles after the data beat.
   * - copied queues
     - The check at a grant leaves out copies not yet known to have landed, as on revision A.
   * - other checks
     - The reset check, the scan checks and gate-level simulation have not run on revision B, so
       the lane's new register, which has no reset, is covered by the bench alone.

Implementation checks
---------------------

The bench judges the RTL. The scripts in ``tests/`` judge what the flow builds from it on both
levels, the lane ``lane`` (``update_lane``) and the top ``mcs`` (``mcs_top`` with its eight lanes
``g_lane[i].u_lane``). The floorplan and scan checks take the level from ``CHECK_LEVEL`` and read
that level's settings, so one script serves both. They and the target check print one ``PASS`` or
``FAIL`` line an item and exit nonzero if any item failed.

.. list-table::
   :header-rows: 1
   :widths: 20 22 30 28

   * - check
     - make target
     - reads
     - levels
   * - floorplan
     - ``check-floorplan``
     - the level's globally placed database (``FLOORPLAN_STAGE``), the synthesis report and
       ``synchronizers.txt``
     - lane and top, each alone
   * - scan
     - ``check-scan``
     - the level's stitched database, its ``scan_chains.txt`` and ``synchronizers.txt``
     - lane and top, each alone
   * - scan shift
     - ``scan-sim``
     - netlists written from both stitched databases
     - top with its lanes, simulated together
   * - reset
     - ``reset-xcheck``
     - the RTL
     - top with its lanes
   * - targets
     - ``check-targets``
     - the top's final database and the lane's (``TARGETS_DB``, ``TARGETS_LANE_DB``)
     - both, in two sessions
   * - flat timing
     - ``flat-timing``
     - both levels' final netlists and parasitics from their sign-off output
     - top with its lanes, linked flat
   * - pin table
     - ``check-pins``
     - the top's database (``PINS_DB``) and the Pin order chapter
     - top

Floorplan check
~~~~~~~~~~~~~~~

``tests/check_floorplan.tcl`` holds a placed database to the Floorplan and Hierarchy sections of
the plan chapter. Keep-outs are judged by cell centre, with taps left out, and positions are held
to 0.05 um.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - item
     - lane
     - top
   * - utilization
     - 55% of the core at synthesis, within one point, from the synthesis report's cell area and
       the bank's LEF size
     - reported in the die line, not judged, since the die is fixed
   * - die
     - 68.472 x 55.620 um, with one row of margin north and south and none east and west
     - 313.362 x 157.680 um, with a 1.08 um margin on every side
   * - outline
     - not checked
     - 2:1 within 0.02, long axis west to east
   * - lanes
     - none
     - eight ``update_lane`` instances named ``g_lane[0]`` to ``g_lane[7]``, lanes 0 to 3 in the
       north row and 4 to 7 in the south, each flush with its core edge, in column ``i mod 4``
       west to east, oriented R0, MY, MX or R180 as the plan gives, fixed, and no cell within the
       1 um halo in front of the pin edge
   * - SRAMs
     - the bank fixed in MY, at the core's south edge
     - the three head-state arrays fixed in MY at the core's west edge, the group table in MY in
       the north row between lanes 1 and 2, and any other macro fails
   * - SRAM keep-out
     - no cell within 4 um of the pins
     - no cell within 4 um of the pins
   * - signal pins
     - every one on the north edge on M5
     - west and east pins on M6 on their edges within the centre band, north pins on M5 on the
       north edge in the group table's column, the rest on M5 on the south edge in that column
   * - supply
     - VDD and VSS pins on M6, no strap above M6
     - VDD and VSS pins on M7, no strap above M7
   * - routing layers
     - M2 to M6 in the settings and in the database
     - M2 to M7 in the settings and in the database, and the lane's abstract no higher than M6
   * - scan flops
     - at least 95% of the flops scanned, and every plain flop either a synchronizer flop or an
       asynchronous-clear flop
     - the same

Scan check
~~~~~~~~~~

``tests/check_scan.tcl`` traces each chain of a stitched database from its scan input along SI
and QN, through buffers and inverters, and passes a lane from its ``scan_in`` to its
``scan_out`` pin without looking inside it.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - item
     - lane
     - top
   * - chains
     - one scan input, ``scan_in``, and one segment to ``scan_out`` on ``clock``
     - nine scan inputs, chains 0 to 7 on ``core_clk`` and chain 8 on ``fab_clk``
   * - chain ends
     - the segment reaches ``scan_out`` with one scan load at every step and no flop twice
     - each chain reaches its own ``scan_out[i]`` in the same way
   * - chain lane
     - none
     - chain i enters lane i first and passes no other lane, and chain 8 passes none
   * - chain clock
     - every flop clocked from ``clock``, traced back through buffers, inverters and clock gates
     - every flop and lane of a chain clocked from the chain's clock
   * - synchronizers
     - no flop of ``synchronizers.txt`` in the segment
     - no flop of ``synchronizers.txt`` in any chain
   * - list
     - the traced order equals ``scan_chains.txt``
     - the same, with the lane as one entry
   * - coverage
     - every scan flop in the segment
     - every scan flop of the top in a chain
   * - scan enable
     - every SE pin driven from ``test_enable``
     - every SE pin driven from ``scan_en``
   * - balance
     - none
     - the top's shares of the eight core chains within 1% of each other, the lane's segment
       being the same in each

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

``tests/scan_shift/run.sh`` writes the netlists of ``mcs_top`` and ``update_lane`` from the two
stitched databases and builds them together with Verilator, so each of the eight lane instances
is the lane's own stitched netlist. The kit's Verilog covers its RVT cells only, so the LVT and
SLVT cells are mapped to their RVT twins, and the scan flops come from models written from the
kit's functions, because Verilator does not read the kit's UDP tables. The testbench holds both
resets high, ``scan_en`` and ``scan_mode`` at 1, and runs both clocks at 10 ns with ``fab_clk``
3 ns behind. A core chain's length is its entries in the top's ``scan_chains.txt`` with the lane
counted at the length of its own segment.

Each chain first shifts a 0011 pattern through its whole length and then a single one walking
through zeros at a place of its own, 8 + 4i bits in. The bench drives and samples on the falling
edge of the chain's own clock and allows for the inversion of QN on every flop. A chain passes
when every bit read matches and at least its length plus 64 bits were read. The run prints
``SCAN SHIFT PASS`` or ``SCAN SHIFT FAIL`` and then runs the bad cases on the same build.

Reset check with four-state simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/reset_xcheck/run.sh`` simulates ``mcs_top`` with its eight lanes in Icarus. Every input
but the clocks and resets is unknown, ``scan_en`` and ``scan_mode`` included, while both resets
are asserted for 10 ``core_clk`` cycles, and ``west_ready``, ``east_valid`` and ``scan_out`` must
be known at the end of that time. The resets are then released with ``west_valid``,
``north_valid``, ``scan_en`` and ``scan_mode`` at 0 and the data inputs still unknown. The three
outputs must stay known at each of the next 150 ``core_clk`` edges, and ``west_ready`` must be 1
after them. The run prints ``XCHECK PASS`` or ``XCHECK FAIL``.

Icarus 13 cannot compile the RTL. It does not parse implications (``|->``, ``|=>``) in concurrent
assertions, even with ``-gno-assertions``, so the script first removes every ``assert property``
from copies of the RTL. It then still stops on a construct that is legal SystemVerilog: in
``credit_intake.sv`` an ``always_comb`` loop indexes the packed array of structs ``credit`` with
its loop variable ("Array index expressions must be constant here"), after which Icarus aborts on
an internal assertion (``netmisc.cc:382``). The script prints the errors of every attempt.

The script therefore lets Yosys elaborate the RTL (``read_slang`` with assertions ignored,
``proc`` and ``bwmuxmap``, no optimization) and simulates the emitted Verilog with the macro
models in Icarus. A multiplexer in that form passes an unknown select on as unknown, where the
RTL's ``if`` takes the else branch, so the check is at least as strict as one on the RTL text.
If Icarus compiles the RTL in a later revision, the script simulates the RTL directly. The check
reads the RTL and never a netlist of either level.

Target check
~~~~~~~~~~~~

``tests/check_targets.tcl`` measures the targets of the plan chapter that the ``signoff`` command
does not. It reads the top's database and starts a second OpenROAD session on the lane's, which
prints the lane's figures for the first. Both sessions time at SS with the functional constraints.
A routed database has its parasitics extracted with the kit's rules, any other has them estimated
from placement. Derates are taken off for the clock arrivals, so a spread is the tree's own skew.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - rule
   * - slvt share
     - SLVT cells at most 25% of the cells of both levels, each lane counted once for each of its
       eight copies, with taps, fillers and decaps left out. A cell of no known flavour fails.
   * - lane utilization
     - The lane's floorplan record gives 55% of the core at synthesis, within one point.
   * - utilization
     - The top's die is 313.362 x 157.680 um and its floorplan record is of this die and these
       macros. The share of the core is reported beside it and not judged.
   * - outline
     - The die is a rectangle of 2:1 within 0.02, long axis west to east.
   * - lane clocks
     - All eight lanes have a ``core_clk`` arrival at their clock pin, and every register of the
       lane has an arrival from its clock port.
   * - registers clocked
     - Every register of the top is on ``core_clk`` or ``fab_clk``.
   * - clock lines
     - For each clock, the insertion delay and skew over the registers of both levels, a lane
       register's arrival being the top's arrival at the lane's clock pin plus the lane's own.
       These lines are printed and not judged.
   * - elig_arb skew
     - The spread of clock arrival over the flops of ``u_elig_arb`` is at most 25 ps. Flops that
       synthesis left without a hierarchical name are counted and left out.

Flat timing
~~~~~~~~~~~

``tests/flat_timing/run.sh`` links the final netlists of the lane and the top in OpenSTA as one
design, so that the paths inside the lanes, which the top's Liberty models of the lane leave out,
are timed with the top's. It times the ``func`` mode (the functional and crossing constraints) and
the ``shift`` mode (the shift and crossing constraints) at each of SS, TT and FF. Every mode and
corner has a session of its own with that corner's libraries alone, because the kit's FF views of
the XOR, XNOR and half-adder cells lack combinational arcs that their SS views have, and OpenSTA
warns of every such arc (STA-1111) when both are read into one session. The sessions run one after
another on four threads, or up to three at once with ``FLAT_JOBS``, sharing the four.

Each session reads the top's SPEF and then the lane's once for each of its eight copies. The top
must be read first. A lane's net at one of its pins then joins the top's parasitic network of that
net, whereas a later read of the top would replace the network and lose the lane's part.

Each mode and corner passes when the worst setup and hold slack is at least 0. The run also fails
on a file it cannot read, a warning while reading the netlists, parasitics or constraints, a top
that does not link, fewer or more than eight lanes, a driver without parasitics that has another
pin on its net, and a driver whose parasitics do not reach every load. A driver alone on its net
has no wire to extract and is counted apart. On the sign-off output of both levels these are
2,202 drivers at every corner.

.. list-table::
   :header-rows: 1

   * - driver
     - top
     - each lane
   * - output of a clock tree dummy load, with no net
     - 771
     - 170
   * - unused read data bit of a register file
     - 32
     - 4
   * - clock leaf buffer left without sinks (``clkbuf_leaf_*_core_clk``)
     - 7
     - 0

Taps, fillers and decaps have no timing views and are left as black boxes. ``FLAT_SPEF=skip``
times the design without wires.

Pin table check
~~~~~~~~~~~~~~~

``tests/check_pins.sh`` writes the pin table afresh from the top's database with the generator of
the Pin order chapter and compares the committed chapter with it line by line. It passes only when
the two are equal, and prints the first differing line otherwise. Each bad case is a sed script
that changes the committed table, and it counts as caught only when the comparison reports the line
that the script changed, so a table already out of date does not pass for a catch.

Bad cases
~~~~~~~~~

Every check must be seen to fail. The database cases in ``tests/cases`` damage the database in
memory after it is read, and ``tests/run_cases.sh`` runs the check once for each case and requires
that it exits nonzero with a line matching the case's ``# expected:`` pattern (an extended regular
expression). Each pattern carries a figure of the damage itself, so an item that already fails on
the clean database does not count as the catch. A target case is sourced in both sessions and
acts in the level it names, or in both where it names none. The simulation and timing cases run on the build of the normal
run, and each must print a line beginning with its check's ``FAIL`` marker.

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - case
     - damage
     - must fail on
   * - ``floorplan_lane_bank_raised``
     - the bank ten rows above the south edge
     - ``FAIL macro u_bank.u_macro south edge: 2\.7 um``
   * - ``floorplan_lane_bank_turned``
     - the bank in R0, its pins against the west edge
     - ``FAIL macro u_bank.u_macro placed: PLACED R0``
   * - ``floorplan_lane_cell_in_keepout``
     - one scan flop 1 um east of the bank's pin edge
     - ``FAIL macro u_bank.u_macro keep-out: 1 cells``
   * - ``floorplan_lane_die_taller``
     - die and core ten rows taller
     - ``FAIL die: die 68\.472 x 58\.320 um``
   * - ``floorplan_lane_flop_unscanned``
     - one scan flop whose name holds ``pending`` made a plain flop
     - ``FAIL scan flops: [0-9]+ scan, 1 plain .* 1 plain outside the synchronizers``
   * - ``floorplan_lane_pin_on_east_edge``
     - ``lane_full`` on the east edge on M4
     - ``FAIL pin sides: 172 signal pins, 1 off .*lane_full \(M4``
   * - ``floorplan_lane_routing_m7``
     - signal routing opened to M7
     - ``FAIL routing layers: .* levels 2 to 7 in the database``
   * - ``floorplan_lane_second_bank``
     - a second bank in the lane
     - ``FAIL utilization: 6[0-9]\.[0-9]% of the core at synthesis .* 468 um2 macros``
   * - ``floorplan_lane_strap_on_m7``
     - one VSS strap on M7 across the lane
     - ``FAIL supply layers: VDD and VSS pins on M6, 1 nets with straps above M6``
   * - ``floorplan_lane_supply_pin_m5``
     - the VDD pins taken off M6
     - ``FAIL supply layers: no M6 pin on VDD,``
   * - ``floorplan_mcs_cell_in_keepout``
     - one scan flop in front of the group table's pins
     - ``FAIL macro u_fanout.u_group_table.u_macro keep-out: 1 cells``
   * - ``floorplan_mcs_cell_in_lane_halo``
     - one scan flop 0.4 um in front of lane 5's pin edge
     - ``FAIL lane 5 keep-out: 1 cells within``
   * - ``floorplan_mcs_die_shrunk``
     - die and core a tenth smaller on each axis, still 2:1
     - ``FAIL die: die 282\.02[0-9] x 141\.91[0-9] um``
   * - ``floorplan_mcs_flop_unscanned``
     - one scan flop of ``elig_arb`` made a plain flop
     - ``FAIL scan flops: .* 1 plain outside the synchronizers .*u_elig_arb\.``
   * - ``floorplan_mcs_group_table_south``
     - the group table in the south row's middle column
     - ``FAIL macro u_fanout.u_group_table.u_macro north middle: .*outside the north row, between
       lanes 1 and 2``
   * - ``floorplan_mcs_head_off_edge``
     - ``u_head_uc0`` 10.8 um east of the west edge
     - ``FAIL macro u_head_uc0.u_macro west edge: 10\.8[0-9]* um``
   * - ``floorplan_mcs_head_turned``
     - ``u_head_mc`` in R0
     - ``FAIL macro u_head_mc.u_macro placed: PLACED R0``
   * - ``floorplan_mcs_lane_abstract_m7``
     - the lane's abstract obstructs M7 over its outline
     - ``FAIL routing layers: .*abstract reaches routing level 7``
   * - ``floorplan_mcs_lane_lowered``
     - lane 0 two rows below the north edge
     - ``FAIL lane 0 place: north row, 0\.5[0-9]* um off the core edge``
   * - ``floorplan_mcs_lane_renamed``
     - lane 7 renamed ``spare_lane``
     - ``FAIL lanes: 8 update_lane instances, 7 named``
   * - ``floorplan_mcs_lane_turned``
     - lane 1 in R0, its pins facing the north edge
     - ``FAIL lane 1 orient: R0 PLACED, planned R180``
   * - ``floorplan_mcs_lanes_swapped``
     - lanes 2 and 3 trade places, each keeping its orientation
     - ``FAIL lane 2 place: north row, flush with the core edge, column 3 of 4``
   * - ``floorplan_mcs_outline_turned``
     - the die turned a quarter
     - ``FAIL outline: die 0\.50[0-9] to 1 west to east``
   * - ``floorplan_mcs_routing_m8``
     - signal routing opened to M8
     - ``FAIL routing layers: .* levels 2 to 8 in the database``
   * - ``floorplan_mcs_strap_on_m8``
     - one VDD strap on M8 across the die
     - ``FAIL supply layers: VDD and VSS pins on M7, 1 nets with straps above M7``
   * - ``floorplan_mcs_stray_macro``
     - a fourth head-state array
     - ``FAIL macro u_head_spare.u_macro role: no place``
   * - ``floorplan_mcs_west_pin_north``
     - ``west_valid`` on the north edge on M5
     - ``FAIL pin sides: 172 signal pins, 1 off .*west_valid``
   * - ``scan_lane_enable_from_reset``
     - the SE pin of flop 50 driven from ``reset``
     - ``FAIL scan enable: SE pins by source: .*reset 1,``
   * - ``scan_lane_flop_dropped``
     - flop 300 taken out of the segment, its neighbours joined
     - ``FAIL coverage: [0-9]+ scan flops, 1 in no chain``
   * - ``scan_lane_list_stale``
     - flops 40 and 41 trade places
     - ``FAIL chain 0 list: .* first difference at position 40``
   * - ``scan_lane_second_clock``
     - flop 200 clocked from a new port ``second_clock``
     - ``FAIL chain 0 clock: .*second_clock 1,``
   * - ``scan_lane_second_port``
     - a second scan input ``scan_in_spare``
     - ``FAIL chains: scan inputs scan_in scan_in_spare``
   * - ``scan_lane_si_own_output``
     - flop 100 takes its own QN on SI
     - ``FAIL chain 0 ends: .* 0 scan loads after``
   * - ``scan_lane_synchronizer_listed``
     - flop 500 listed as a synchronizer
     - ``FAIL chain 0 synchronizers: 1 .*_reg``
   * - ``scan_mcs_clock_crossing``
     - flop 200 of chain 5 clocked by ``fab_clk``
     - ``FAIL chain 5 clock: .*fab_clk 1,``
   * - ``scan_mcs_enable_from_mode``
     - the SE pin of flop 50 of chain 1 driven from ``scan_mode``
     - ``FAIL scan enable: SE pins by source: .*scan_mode 1,``
   * - ``scan_mcs_flop_dropped``
     - flop 300 of chain 6 taken out, its neighbours joined
     - ``FAIL coverage: 10486 scan flops, 1 in no chain``
   * - ``scan_mcs_lanes_swapped``
     - lanes 2 and 3 trade their scan pins' nets
     - ``FAIL chain 2 lane: lanes passed: g_lane\[3\]\.u_lane, planned g_lane\[2\]``
   * - ``scan_mcs_list_stale``
     - flops 40 and 41 of chain 0 trade places
     - ``FAIL chain 0 list: .* first difference at position 41``
   * - ``scan_mcs_si_own_output``
     - flop 100 of chain 3 takes its own QN on SI
     - ``FAIL chain 3 ends: .* 0 scan loads after``
   * - ``scan_mcs_synchronizer_end``
     - the first stage of the read pointer synchronizer made a scan flop at the end of chain 8
     - ``FAIL chain 8 synchronizers: 1 .*u_read_pointer_sync.stage1``
   * - ``scan_mcs_tail_moved``
     - the last 20 flops of chain 7 hung at the end of chain 4
     - ``FAIL balance: core_clk chains of 1221 to 1261 top flops``
   * - ``scan_mcs_tenth_port``
     - a tenth scan input ``scan_in[9]``
     - ``FAIL chains: 10 scan_in ports``
   * - ``targets_elig_arb_detour``
     - eight buffers in front of the clock pin of ``u_elig_arb.eligible[0]_reg``
     - ``FAIL elig_arb skew: .* at u_elig_arb\.eligible\[0\]_reg/CLK\), limit``
   * - ``targets_floorplan_other_die``
     - the top's floorplan record from the flat block's die of RTL freeze
     - ``FAIL utilization: .* is from another floorplan \(die 312\.984 x 157\.680 um``
   * - ``targets_lane_floorplan_oversized``
     - the lane's floorplan record at 60% of its core
     - ``FAIL lane utilization: 60\.0% of the core at the floorplan``
   * - ``targets_lane_pin_unclocked``
     - lane 3's clock pin left open in the top
     - ``FAIL lane clocks: 8 lanes, 1 without a core_clk arrival at their clock pin \(g_lane``
   * - ``targets_lane_register_unclocked``
     - one register of the lane with its clock pin open
     - ``FAIL lane clocks: .* 1 of [0-9]+ lane registers without an arrival``
   * - ``targets_outline_turned``
     - the top's die turned a quarter
     - ``FAIL outline: .*, 0\.5[0-9]* to 1 west to east``
   * - ``targets_register_unclocked``
     - one register of ``west_intake`` with its clock pin open
     - ``FAIL registers clocked: [0-9]+ registers in the top, 1 on neither``
   * - ``targets_slvt_swap``
     - every RVT cell of both levels swapped for its SLVT twin
     - ``FAIL slvt share: ([3-9][0-9]|2[6-9])\.[0-9]% \(``
   * - ``scan_shift_chain_one_longer``
     - chain 3 expected one flop longer than built
     - ``SCAN SHIFT FAIL``
   * - ``scan_shift_fab_chain_four_shorter``
     - chain 8 expected four flops shorter than built
     - ``SCAN SHIFT FAIL``
   * - ``scan_shift_lane_bypassed``
     - chain 6 expected to bypass lane 6, as the top's flops alone
     - ``SCAN SHIFT FAIL``
   * - ``reset_xcheck_before_reset``
     - the outputs sampled before the first clock edge
     - ``XCHECK FAIL``
   * - ``flat_timing_setup_uncertainty``
     - 1.2 ns of setup uncertainty on ``core_clk``, read after the ``func`` constraints
     - ``FLAT TIMING FAIL``
   * - ``flat_timing_lane_netlist_missing``
     - the lane's netlist named at a path with no file
     - ``FLAT TIMING FAIL``
   * - ``flat_timing_lane_spef_missing``
     - the lane's SPEF named at a path with no file
     - ``FLAT TIMING FAIL``
   * - ``flat_timing_lane_net_dropped``
     - the lane's SS SPEF without its first net, whose driver has five loads
     - ``FLAT TIMING FAIL``
   * - ``flat_timing_lane_resistor_dropped``
     - the lane's SS SPEF without the resistor to the first load of its second net
     - ``FLAT TIMING FAIL``
   * - ``pins_swapped``
     - ``west_data[0]`` and ``west_data[1]`` trade places in the table
     - the table's ``west_data[1]`` line
   * - ``pins_layer``
     - ``east_valid`` on M5 in the table
     - the table's ``east_valid`` line
   * - ``pins_supply``
     - the westmost ``VSS`` strap on M6 in the table
     - the table's ``VSS`` line

CI and sign-off
~~~~~~~~~~~~~~~

``make ci`` stops both levels at global placement and the stitched scan chains, with the top
placed against views written from the lane's tree stage (``LANE_VIEWS_STAGE=cts``). It runs
every part even after one fails and fails at the end if any did.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - part
     - what it runs
   * - function
     - ``signoff`` on the top with ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants``,
       in the background, and on the lane with ``lock``, ``design`` and ``bench``
   * - reset check
     - ``tests/reset_xcheck/run.sh`` with its bad case
   * - lane
     - the flow to global placement and the early sign-off on ``build/lane/global_place.odb``
   * - top
     - the flow of both levels to the stitch stage, the early sign-off on
       ``build/mcs/global_place.odb``, and ``bench``, ``placement`` and ``goals`` at
       ``stage=global_place``, whose goals read the outline from the placed top
   * - floorplan
     - ``make check-floorplan`` on both levels' globally placed databases, each with its bad cases
   * - scan
     - ``make check-scan`` on both levels' stitched databases, each with its bad cases
   * - pin table
     - ``make check-pins`` on the stitched top, with its bad cases

``make signoff`` builds the lane to its final stage and runs ``signoff`` on it with ``--record``,
then does the same for the top, then runs ``make scan-sim``, ``make reset-xcheck``,
``make check-targets`` on both final databases, ``make check-pins`` on the final top and
``make flat-timing`` on both levels' sign-off output. Every part runs, and the target fails if any did. The scan shift simulation, the reset
check and the flat timing run their bad cases each time. ``make check-targets-cases`` runs the
target cases apart, because each takes about three minutes, and neither CI nor ``make signoff``
runs it.

What the checks do not cover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - gap
   * - gate-level runs
     - The runs have passed on the synthesized netlists of both levels only. The final netlists
       have not been simulated, and the top's runs keep the lanes in RTL. The cells have no delay,
       and the power-up states are the check's three random starts and all ones.
   * - power-up
     - On the RTL, ``east_valid`` at power-up is judged from one random start (seed 1, in the
       ``reset_east`` run). The other runs power up from zeros, and every test after the first
       of a run starts from the reset of a quiet block, not from power-up.
   * - floorplan
     - The check reads placed databases. It does not check the units' regions in the centre band,
       the grant output register at the east edge, ``credit_intake`` under the north pins, the
       lanes' pins on the top's tracks, the strap pitches or the via pitch between M6 and M7. The
       top's utilization is reported and not judged, since the die is fixed. ``make signoff``
       does not run it.
   * - scan
     - The check is structural. It takes a lane's segment as the lane's ``scan_chains.txt`` gives
       it and does not look inside the abstract, and it checks the SE pins of flops but not the
       test enable of clock gates. ``make signoff`` does not run it.
   * - scan shift
     - The simulation has no delays and shifts only. It does not capture, it holds the resets
       inactive, and it maps LVT and SLVT cells to RVT models. It compares the bits that leave
       each chain, so a chain of the right length through the wrong flops passes, which the scan
       check covers. Its bad cases accept any ``SCAN SHIFT FAIL`` line rather than the damaged
       chain's.
   * - reset
     - Icarus cannot compile the RTL, so the check simulates the Yosys elaboration of it and
       never a netlist. It watches ``west_ready``, ``east_valid`` and ``scan_out`` and not
       ``east_data``, and checks the outputs in reset at one edge only. Its bad case accepts any
       ``XCHECK FAIL`` line.
   * - targets
     - The check and its cases have been tried on placed and tree databases of the two levels
       only, not on routed ones, so the path that extracts parasitics has not run on either
       level. It times at SS alone, without derates, and the insertion delay and skew lines are
       not judged. Flops without a hierarchical name are left out of the ``elig_arb`` spread.
       Its cases run in neither CI nor ``make signoff``.
   * - flat timing
     - The check reads the SPEF it is given and estimates nothing. It has been tried only on
       netlists and on SPEF estimated from placement, written from the placed top and the lane's
       tree database, and not on routed levels or extracted parasitics. It reports the worst
       setup and hold path of each corner and mode, not their number or total. Taps, fillers and
       decaps are black boxes. Its bad cases accept any ``FLAT TIMING FAIL`` line.
   * - pin table
     - The check compares the table with the database it is given and does not judge the pin
       order against the floorplan's intent. It has run on the tree database of ``top-cts-1`` and
       on a stitched top of the current RTL, not yet on a routed one.
   * - bad cases
     - ``scan_mcs_flop_dropped`` and ``scan_mcs_tail_moved`` carry the flop counts of the stitch
       recorded for ``top-1`` (10,486 scan flops, top shares of 1,241 and 1,242), so a new synthesis will make
       them miss until their patterns are brought up to date. ``tests/cases/sdc_unmatched.sdc``,
       a constraint on a port that ``mcs_top`` does not have, is run by no target.
