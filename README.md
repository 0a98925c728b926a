# Anyang-MCS

Anyang-MCS is the multicast VOQ fairness scheduler of one ingress core of a scheduled-fabric chip.
Every core cycle it grants one cell of up to 256 bytes from 512 unicast virtual output queues
(64 destinations by 8 classes) and 64 multicast queues, under per-class deficit round robin, a
weighted class arbiter and per-destination credit from the fabric. Multicast grants are charged
once for every copy. It is built in the ASAP7 kit at 900 MHz in two levels: the update lane with
its deficit bank is hardened once as `lane` (module `update_lane`) and placed eight times in the
top level `mcs` (module `mcs_top`), with 12 SRAM macros in all.

![the routed top of run top-5: the eight lanes in two rows (north row mirrored about X), the centre band of the top's own cells, the head-state arrays at the west edge and the group table in the middle column](runs/top.png)

## Status

The block is not signed off. Its RTL was mended at commit 445981b for seven functional faults
found at the ports: multicast copies could wait without bound behind unicast charges, a quantum
above two cells bought no larger share, a backlogged unicast queue was granted 8 cycles after its
head (limit 7), credits to balances in debt cost copy slots (704 copies per 100 cycles), two large
credits close together lost bytes in the 23-bit pending sum, `west_ready` took a beat after a core
reset pulse that held no clock edge, and `east_valid` could be 1 at an edge while `core_rst_n` was
low. Each has a bench test that failed on the RTL before and passes now (`doc/verification.rst`),
and the top's function checks pass on the mended RTL (bench, coverage, mutants).

The mended lane has been laid out five times (`runs/lane-6.rst` to `runs/lane-10.rst`). lane-10,
on the current flow at commit fcfe3c1, repeats lane-7 exactly: it routes with no violation in one
router call and gives SIGNOFF OPEN: 26 checks pass, and clock slew on the pending sums' gated
leaves stays open. Four layouts have not mended it: the tree builder's default clusters (lane-6), leaf clusters of at
most 20 um (lane-7), every wide register leaf split after the tree (lane-8) and only the leaves
slow on extracted wires split after the route (lane-9); the last two did not converge in detailed
routing. The lane's mutants pass since the bench's `late_refresh` test (27 of 30). The mended top's
global route overflowed beside the lower unicast head-state array, whose pins reached the band
through a 4.8 um channel beside lane 4 (`runs/top-10.rst`, `runs/top-11.rst`). With the west pair
of lanes moved 2.88 um east, top-12 routes globally with no overflow at -9.6 ps of setup, with an
`elig_arb` clock spread of 20.1 ps after the tree (`runs/top-12.rst`); its detailed route, repair,
final stage and sign-off are open. Before the mends the lane gave SIGNOFF PASS (lane-5) and the top was routed
twice with no violation: top-5, whose sign-off figures stand in the table, and top-9 on the
current flow (commit 9820522 at RTL 2014ded), recorded in `runs/top-9.rst`. Revision B's patches
were taken again at commit f7442fd and apply to the current RTL with no offset; its function
checks pass on them (bench, coverage, and mutants at 28 of 30 and 27 of 30). Its lane ECO on
lane-10 (eco-3) adds 8 cells and 1 flop, routes with no violation and gives SIGNOFF OPEN on the
same clock slew alone; its top ECO waits for a routed top. `signoff/pending`
lists every open item with its best figure. The figures below come from the runs named;
`runs/index.rst` has one row per run.

| target | specification | result | run |
| --- | --- | --- | --- |
| core clock, setup at SS | 900 MHz (1.111 ns), extracted wires, 5% OCV | mended lane +5.7 ps (sign-off); top -205.2 ps on the current flow, from `elig_arb`'s round robin to `multicast_request` (sign-off, RTL before the mends); top-5 -235.6 ps | lane-10, top-9, top-5 |
| hold at SS and FF | met in both modes | mended lane +7.2 ps at FF (sign-off); top -7.5 ps at FF on one endpoint (sign-off, RTL before the mends); top-5 -86.3 ps at SS | lane-10, top-9, top-5 |
| fabric credit clock | 800 MHz, asynchronous | met at the top (no `fab_clk` endpoint among the misses) | top-5 |
| head update to first grant | at most 7 cycles | 6 for an idle queue, 7 for a backlogged one whose next head follows its grant (mended RTL) | bench `test=latency`, `head_rhythm` |
| grant rate, sustained workload | 100% | 100 | bench `test=workload` |
| copy charges per cycle, credits at the full north rate, balances in debt | 8 (800 per 100 cycles) | 800, also with 1-byte credits to random queues (mended RTL; 704 before) | bench `test=fanout`, `copy_debt` |
| outline | die at most 49,411 um2 | 313.362 x 157.680 um (49,411.0 um2); lane 68.472 x 55.620 um | top-5, lane-5 |
| cells | about 156,000 | mended RTL: lane 13,462 at synthesis and 14,994 routed, top 66,455 at synthesis with the lanes as black boxes and 72,761 after the tree (192,713 over both levels); before the mends lane 14,306 and top 73,334 routed | lane-10, top-10, lane-5, top-5 |
| SLVT share | at most 25% of cells | mended lane 19.2% routed; before the mends lane 16.2%, top 14.8%, 15.7% over both levels (check-targets) | lane-10, lane-5, top-5 |
| clock-pin slew at TT | at most 60 ps | mended lane 79.4 ps on two flops (miss after four attempts; lane-6 64.1 ps); top 65.6 ps on one flop (RTL before the mends); lane-5 47.4 ps, top-5 25.4 ps (sign-off) | lane-10, lane-6, top-9, lane-5, top-5 |
| port-register skew | at most 55.6 ps on core_clk | lane passes; top passes on the current flow (RTL before the mends), top-5 70.7 ps at SS on two `elig_arb` registers (sign-off) | lane-10, top-9, top-5 |
| `elig_arb` clock spread | at most 25 ps | 112.5 ps on extracted wires (check-targets), 57.4 ps after the top's tree on placement parasitics (top-5); with isolated clock taps 48.3 ps after the tree and 48.5 ps on global routes (top-8, not routed); mended RTL 20.1 ps after the tree on placement parasitics (top-12, not yet detail-routed) | top-5, top-8, top-12 |
| routing, DRC | no violation, one router call | mended lane 0 in 37 min 58 s on eight threads (a loaded machine; lane-7 29 min 1 s); top 0 in 1 h 58 min 15 s on twelve threads (23.5 GB, current flow, RTL before the mends); top-5 0 in 1 h 0 min 41 s; the mended top's global route has no overflow (top-12) | lane-10, top-9, top-5, top-12 |
| DRC, LVS at sign-off | no class of error beyond a stock block's | lane and top pass | lane-10, top-9 |
| static IR drop | lane 0.8%, top 1.2% | lane 0.61% on VDD and 0.56% on VSS; top 0.99% on VDD and 1.00% on VSS on the current grid (top-5's grid 1.42% and 1.30%) | lane-10, top-9 |
| coverage | 90% of lines and branches | mended RTL: top 99.8% of lines and 99.1% of branches; lane 99.4% and 99.3% | signoff coverage (top at 0e91cb5, lane-10) |
| mutants | 85% of 30, 70% of 20 in control logic | mended RTL: top 28 of 30 and 16 of 20; lane 27 of 30 and 17 of 20 | signoff mutants (top at 0e91cb5, lane-10) |
| scan | 8 chains on core_clk, 1 on fab_clk | one segment of 2,854 flops in each mended lane; chain i runs through lane i and 1,247 top flops, chain 8 through 554 fab_clk flops | lane-10, top-10 |
| revision B ECO | at most 300 cells and 9 flops over both levels | mended lane: 8 cells added, 4 removed, 1 flop, routed with no violation, setup +5.6 ps and hold +7.2 ps (eco-3); before the mends, top: 7 added, the 8 ties of `spare_in` removed, 1 flop, routed with no violation; 111 cells added or removed and 9 flops over both levels (check-eco-count, eco-2) | eco-3, eco-2 |

Closed:

- The RTL is mended for the seven faults above, each with a bench test that failed before and
  passes now; the twelve bench runs of both levels carry those tests, and the top's bench,
  coverage and mutants checks pass on the mended RTL.
- The update lane is hardened (HR-3). The mended lane routes in one router call with no violation
  and passes sign-off's timing, slew, routing, DRC, LVS, drop, equivalence, gate-simulation and
  mutants checks (lane-10).
- The top routes in one router call with no violation on the current flow (top-9, 39 iterations,
  RTL before the mends), and its grid meets the top's drop share (0.99% and 1.00%).
- A class's round is held while any lane owes it a refresh 16 or more rounds late (HR-4), every
  class is refilled every 256 cycles (HR-5), and copies reach 800 per 100 cycles with balances in
  debt, also when every credit goes to a balance in debt (HR-6).
- Revision B's patches apply to the current RTL, model and testbench with no offset (f7442fd).

Open:

- Clock slew in the mended lane: 79.4 ps at TT against 60 ps on the gated leaves of the
  pending sums, whose six flops a leaf lie by bit across 29 um of the lane. Four attempts missed it
  (lane-6 to lane-9). The split of the slow leaves works on the netlist (26 copies for 13 leaves),
  but the detailed route after it does not converge; its procs stay in
  `flow/analysis/clock_leaves.tcl`, outside the build, and the repair stage that called them runs
  at commit 78878ad; a split placed with room beside the sums, or
  a leaf per bit column built by the tree stage itself, is the next attempt.
- The mended top has no finished detailed route yet. With the channel beside `u_head_uc0` widened
  to 7.6 um it routes globally with no overflow, -9.6 ps of setup and +10.0 ps of hold (top-12),
  and its detailed route held two spacing violations after 42 iterations and 2 h 9 min, still
  running; its repair, final stage, sign-off and `levels` are open.
- Setup and hold of the routed top: -205.2 ps at SS and -7.5 ps at FF on the current flow (top-9,
  RTL before the mends). The step from global routes to extracted wires is 110 ps there, against
  the flow's route setup margin of 20 ps; 128 pins remain over the slew limit at SS and one clock
  pin at 65.6 ps at TT, on a register that the tree builder hung on a trunk net about 60 um from its
  driver.
- The clock spread inside `elig_arb`: 112.5 ps on extracted wires against 25 ps (DR-10) in top-5.
  With every clock tap behind an isolation buffer beside its net's driver it read 48.3 ps after the
  tree and 48.5 ps on global routes (top-8), and 20.1 ps after the tree on the mended RTL with the
  wider channel (top-12); no routed top has been measured since top-5.
- Flat timing (`make flat-timing`) reads both levels whole and fails on top-5's timing; it has not
  been run on a later build.
- Revision B on the mended RTL: the lane's ECO is signed off but for the lane's clock slew
  (eco-3); the top's ECO waits for a routed top, and with it `check-eco-count`, `check-eco-logic`, the hand-off of both revisions from one
  build, a `make signoff` from an empty folder and release 1.0.
- Weaknesses found by reading or by runs, not by a failing test: a credit's own update in a lane is
  not held off by the refresh block, so it may bring a word to the new round before a charge
  granted in the previous round lands; no bench run checks this. Refreshes are served lowest word
  first within a class, so when advances set more refreshes than a lane has free slots, the
  highest words of a class fall behind and lose quanta to the saturated catch-up: a 256-byte queue
  on a quantum of 64 at destination 48 took 28 grants where its twin at destination 1 took 61 in
  the same setting. A queue whose next head comes more than two edges after its grant is sampled
  does not hold its class's round. The model counts a copy as landed 128 cycles after its grant
  and leaves out the walk and late-refresh updates that the interface adds to that bound. The
  class turns of refreshes repeat those of urgent refreshes line for line in `update_lane`; one
  module could serve both, left for the next change of the lane's RTL so as not to move the routed
  lane. Three of the lane's mutants survive (a class's refresh block after an advance, a charge-queue
  slot marking another word, one word always asking for a refresh); the verification chapter gives
  the reasons none of them changes a flag that the interface fixes. The sign-off bench check does
  not run revision B's eight runs with the full-cell bit set; only its coverage and mutants do.
- Weaknesses of the flow: the clock balance only delays leaves, so a late subtree sets its target
  (it is out of the flow); the lane taps end up to 19 ps off the top's mean against an 8 ps
  tolerance; the clock-gate taps of `u_cfg_regs` read 27 to 33 ps later on global routes than on
  placement estimates (top-8); the top's tree leaves seven `core_clk` leaf buffers with no sinks.
  A detailed route after an edit of a routed lane rebuilds most of its wires (lane-9).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on the top and `--only
lock,design,bench` on the lane, the four-state reset check, both levels through global placement
with `signoff run --early` (the top against the views of the lane's tree stage), the top's goals
on its placed database, and the floorplan, scan and pin-order checks. `.ci/run` on a fresh clone of b990611 passed
in 20 min 25 s with an empty HOME, beside the top's detailed route; the commits after it change the
README and run records only. Its run on ff4135e had failed on the pin-order check alone, after the lanes' move.

`make signoff` builds both levels from the content of the checkout, runs `signoff run` on each,
the project's scripts (scan shift simulation, four-state reset check, targets, pin order, flat
timing), then revision B (`make revb lane-eco mcs-eco`), its sign-off, the ECO's cell count and
logic check, and the hand-off. It has not yet run end to end from an empty folder; the stage
times of the runs are in their records.

| target | what it does |
| --- | --- |
| `make lane`, `make mcs` | a level to GDS; the top takes the routed lane's views and GDS |
| `make lane-synth` ... `make lane-final`, `make mcs-synth` ... `make mcs-final` | one flow stage; each saves a database in `build/LEVEL/` and reruns only when the content of its inputs changes |
| `make lane-views` | the lane's abstract and Liberty models, from its tree stage (`views_cts`) and its final stage (`views`) |
| `make revb`, `make lane-eco`, `make mcs-eco` | revision B: the patched RTL copy, and the ECO scripts on revision A's repaired databases |
| `make check-eco-count`, `make check-eco-logic` | the ECO's cell and flop count over both levels, and its logic against the patched RTL |
| `make handoff-a`, `make handoff-b`, `make handoff` | the hand-off of revision A, B or both into `build/handoff/` (Integration chapter) |
| `make pins`, `make check-pins` | the Pin order chapter from the top's database, and its comparison with the database |
| `make scan-sim`, `make reset-xcheck`, `make check-targets`, `make flat-timing` | the project's own scripts |
| `tb/run_bench.sh [run ...]` | the testbench's twelve runs under Verilator, or the runs given |
| `make layout` | pictures of the routed levels |

`build/` may be a link to a folder elsewhere. Every result rebuilds from the committed files.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` is
signed off. It also uses Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, used where it lies. The
detailed route of each level preloads jemalloc (Debian's `libjemalloc2`), and `make` stops if it is
missing.

## Contents

| folder | contents |
| --- | --- |
| `doc/` | plan, interface, verification, design review, integration and the pin order |
| `rtl/` | SystemVerilog, one module per file; `macros/` holds the behavioural models of the SRAM macros |
| `model/`, `tb/` | reference model and self-checking testbench |
| `eco/` | revision B's RTL, model and testbench changes as patches |
| `constraints/` | SDC by level and mode (`func`, `shift`) and the top's clock-domain crossings |
| `flow/` | shared stage scripts and kit settings in `flow/lib`, each level's own in `flow/lane`, `flow/mcs`, `flow/lane_eco` and `flow/mcs_eco`, and analysis scripts that are no stage in `flow/analysis` |
| `designs/` | the lane's design description for sign-off |
| `signoff/` | sign-off configurations of both levels and both revisions, the specification's locked limits and the pending list |
| `tests/` | the project's own checks and their cases |
| `runs/` | run table, run records, recorded sign-off figures and the layout pictures |
