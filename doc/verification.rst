Verification
============

The block is verified at its ports by a self-checking testbench, ``mcs_tb`` in ``tb/``, written
from the interface chapter. It instantiates ``mcs_top`` once as ``dut`` with its default
parameters (``NUM_BANKS`` = 8), drives ``core_clk`` at the period given by ``+period_ns`` (1.111
ns) and ``fab_clk`` at 1.25 ns, and plays both neighbours of the block. As the queue manager it
keeps queues backlogged and sends a queue's next head update only after the queue's grant has
appeared on the east port. As the fabric it returns credits on the north port, at the full rate
of one word every ``fab_clk`` cycle where a run says so. Each run has a watchdog and ends with
``BENCH PASS`` or ``BENCH FAIL``. ``tb/run_bench.sh`` builds the testbench with Verilator under
``build/tb`` and runs every test, printing each run's last line.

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
     - 18 advances, then 64
     - the credit balance's upper bound and the round audit take the copy, and the deficit bound
       checked at a grant stops leaving it out, 64 cycles after the grant that proves the 18th
       advance of its class since the copy's grant and since the last other update of a word
       that it charges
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
could have advanced. A class could have advanced unless one of its queues surely held it back:
a queue with a valid head for at least 6 cycles, no grant in the last 24 cycles, a lower credit
bound above zero and a lower deficit bound above zero. This check is sound but weak, because most
cycles allow an advance.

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
known to have landed, must be less than (R + 1) quanta. The reference queues' grant counts differ by at most two. The argument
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

Each run is one entry of the bench's plusargs and is named after it.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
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
       has bit 14 or 15 set, and must be granted exactly that many 256-byte cells.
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
       round ends with a charge in flight). Class 1 on a quantum of 64 bytes: 16 reference queues
       of 64-byte cells and one queue of 256-byte cells in each lane, which is in debt for three
       rounds after each grant, under the round audit for 3,000 cycles. Then every unicast queue
       in deep debt: in 8 steps,
       eight queues of each class (destinations ``8s`` to ``8s + 7``) take 256-byte cells on a
       quantum of 64 bytes for 1,200 cycles, and each must get a like share of its class (see
       Readings).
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
       a word which falls 64 rounds behind and loses its catch-up would fall short.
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

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - figure
     - run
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

Reset check with four-state simulation
--------------------------------------

``tests/reset_xcheck/run.sh`` simulates ``mcs_top`` in Icarus (``iverilog -g2012``). Every input
but the clocks and resets is unknown while both resets are asserted for 10 cycles, and
``west_ready``, ``east_valid`` and ``scan_out`` must be known from the end of that time. The
resets are then released with ``west_valid``, ``north_valid``, ``scan_en`` and ``scan_mode`` at 0
and the data inputs still unknown, and the three outputs must stay known for 150 cycles, by when
``west_ready`` must be 1. The case in ``tests/cases/reset_xcheck_before_reset.args`` samples the
outputs before the first clock edge and must fail.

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
If Icarus compiles the RTL in a later revision, the script simulates the RTL directly.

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
     - The tolerances in the table above. Multicast copies have no such bound (see below).
   * - How long can a multicast copy wait in its lane?
     - Without bound while the lane is busy with charges, which is a weakness of the design. The
       interface chapter says that the flags show a charge a few cycles after it happens, but a
       trace of ``test=rounds`` found copies applied up to 2,297 cycles after their grants, in a
       lane kept busy by unicast charges and urgent refreshes. Until then the arbiter grants
       the queue on a deficit and a credit balance that the copy has already spent. The model
       accepts such grants and counts a copy as landed only after 18 proven advances of its class
       (see Deficit bounds), so the checks on copied queues are weaker than on the others.
   * - When does ``west_ready`` rise after core reset?
     - Between 64 and 96 cycles after the first ``core_clk`` edge with ``core_rst_n`` high.
   * - Which credits near the end of core initialization are dropped?
     - Those sampled more than 8 core cycles before ``west_ready`` rises are dropped. Later ones
       may or may not be applied. Every one sampled after the rise is applied.
   * - Which credits does a fabric reset empty from the FIFO?
     - Any sampled on the last 8 ``fab_clk`` edges before ``fab_rst_n`` falls may be lost.
   * - Is the grant on the first ``core_clk`` edge after ``core_rst_n`` falls valid?
     - Yes. It was registered before the reset, and from the second edge ``east_valid`` must be 0.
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
