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

The block is not signed off. The lane gives SIGNOFF PASS (a whole run on the routed lane of lane-5,
rebuilt again from an empty build folder on a new machine in top-7 with the same databases, 27
checks passed; revision B's lane, 30 checks). The top's sign-off figures still come from top-5:
routed with no violation, it passes DRC, LVS, routing and gate simulation, but misses setup, hold,
slew, static drop and the `elig_arb` clock spread. Three later tops were built at commits 7a50af4,
cf1cc91 and 9820522 (`runs/top-7.rst` to `runs/top-9.rst`): top-7 and top-8 stalled in detailed
routing at 227 and 298 violations and were stopped; top-9 was still in detailed routing when this
README was written, so none of the three has been signed off. `signoff/pending` lists every open
item with its best figure. The figures below come from the runs named, on the flows of commits
4c3535a to 3dd68a0 (top-5) and e5912eb (lane, identical at 7a50af4); `runs/index.rst` has one row
per run.

| target | specification | result | run |
| --- | --- | --- | --- |
| core clock, setup at SS | 900 MHz (1.111 ns), extracted wires, 5% OCV | lane +33.8 ps (sign-off); top -235.6 ps (sign-off; +80.7 ps at TT), inside `elig_arb`, and -28.6 ps at two `east_data` outputs | lane-5, top-5 |
| hold at SS and FF | met in both modes | lane +6.3 ps (sign-off); top -86.3 ps at SS and -83.0 ps at FF on 92 and 259 endpoints, the worst on scan inputs (sign-off) | lane-5, top-5 |
| fabric credit clock | 800 MHz, asynchronous | met at the top (no `fab_clk` endpoint among the misses) | top-5 |
| head update to first grant | at most 7 cycles | 6 | bench `test=latency` |
| grant rate, sustained workload | 100% | 100 | bench `test=workload` |
| copy charges per cycle, credits at the full north rate, balances in debt | 8 (800 per 100 cycles) | 800 | bench `test=fanout` |
| outline | die at most 49,411 um2 | 313.362 x 157.680 um (49,411.0 um2); lane 68.472 x 55.620 um | top-5, lane-5 |
| cells | about 156,000 | lane 12,727 at synthesis and 14,306 routed; top 66,520 at synthesis with the lanes as black boxes, 73,334 routed (187,782 over both levels with the lane counted eight times) routed | lane-5, top-5 |
| SLVT share | at most 25% of cells | lane 16.2%, top 14.8%; 15.7% over both levels (check-targets) (routed) | lane-5, top-5 |
| clock-pin slew at TT | at most 60 ps | lane 47.4 ps, top 25.4 ps (sign-off) | lane-5, top-5 |
| port-register skew | at most 55.6 ps on core_clk | lane 6.2 ps; top 70.7 ps at SS on two `elig_arb` registers (sign-off) | lane-5, top-5 |
| `elig_arb` clock spread | at most 25 ps | 112.5 ps on extracted wires (check-targets), 57.4 ps after the top's tree on placement parasitics (top-5); with isolated clock taps 48.3 ps after the tree and 48.5 ps on global routes (top-8, not routed) | top-5, top-8 |
| routing, DRC | no violation, one router call | lane 0 in 10 min 6 s on eight threads; top 0 in 1 h 0 min 41 s on twelve threads (23.3 GB) | lane-5, top-5 |
| DRC, LVS at sign-off | no class of error beyond a stock block's | lane and top pass | lane-5, top-5 |
| static IR drop | lane 0.8%, top 1.2% | lane 0.61% on VDD and 0.56% on VSS; top 1.42% on VDD and 1.30% on VSS at the west SRAM `u_head_mc` | lane-5, top-5 |
| coverage | 90% of lines and branches | top 99.5% of lines and 98.1% of branches; lane 99.4% and 99.2% | signoff coverage (top-5, lane run of ae56049) |
| mutants | 85% of 30, 70% of 20 in control logic | top 28 of 30 and 16 of 20; lane 27 of 30 and 19 of 20 with the bench of ae56049 | signoff mutants (top-5, lane run of ae56049) |
| scan | 8 chains on core_clk, 1 on fab_clk | one segment of 2,643 flops in each lane; chain i runs through lane i and 1,247 or 1,248 top flops, chain 8 through 554 fab_clk flops | lane-5, top-5 |
| revision B ECO | at most 300 cells and 9 flops over both levels | lane: 8 cells added, 4 removed, 1 flop, routed with no violation, setup +33.8 ps and hold +6.3 ps; top: 7 added, the 8 ties of `spare_in` removed, 1 flop, routed with no violation; 111 cells added or removed and 9 flops over both levels (check-eco-count) | eco-2 |

Closed:

- The update lane is hardened (HR-3) and routed in one router call with no violation, and passes
  sign-off's timing, electrical, clock, routing, DRC, LVS, drop and gate-simulation checks
  (lane-5).
- The top is routed in one router call with no violation (top-5), in an hour on twelve threads.
- A class's round is held while any lane owes it a refresh 16 or more rounds late (HR-4), every
  class is refilled every 256 cycles (HR-5), and copies reach 800 per 100 cycles with balances in
  debt (HR-6).
- The RTL of ce17f12 is frozen for the hierarchy (`runs/rtl-freeze.rst`).
- Revision B's ECO is applied by script to both routed levels and routed with no violation
  (111 of 300 cells, 9 of 9 flops); its lane passes sign-off's checks, `frozen` included, and its
  logic matches the patched RTL (eco-2).

Open:

- The top's detailed route. top-7 (no `elig_arb` balance) and top-8 (isolated clock taps) both
  stalled, at 227 and 298 violations after 15 and 16 iterations, where top-5 had converged in five
  iterations; both were stopped with no routed database. What they share and top-5 lacked is M5
  straps at 2.7 um over the whole core and the global-route stage's hold repair and second
  electrical repair. top-9 puts the core's straps back at 5.4 um (2.7 um over the west head-state
  arrays alone, in macro grids of their own); its router left 49,671 violations after the first iteration
  and 352 after the eleventh (top-7: 61,219 and 717; top-5 converged at its fifth), and was still
  running at this commit. The routing rule (zero violations in one router call) is therefore not
  yet shown on the current flow.
- Setup and hold of the routed top: -235.6 ps and -86.3 ps at SS on extracted wires (top-5). The
  current flow reads -51.0 ps after the tree and -95.4 ps on global routes (top-9), against
  -90.3 ps and -106.1 ps for top-5, and hold +8.3 ps on global routes after their hold repair. The
  step from global routes to extracted wires (130 ps on top-5) is not yet measured on the current
  flow. The repair stage swaps threshold-voltage flavours on the routed database; on top-5's route
  that took setup to -195.5 ps (`runs/top-6.rst`). top-5 leaves 1,092 pins over the slew limit at
  SS; the current flow repairs slews on global routes a second time, to a 20% margin.
- The clock spread inside `elig_arb`: 112.5 ps on extracted wires against 25 ps (DR-10) in top-5,
  and port-register skew of 70.7 ps at SS on two of its registers. The cause of the tree's split
  was found on top-7: three lane taps, hung by wires of up to 100 um on a first-level trunk net,
  made the 4,182 registers below it 31.5 ps late (`runs/top-7.rst`). With every tap behind an
  isolation buffer beside its net's driver, the spread was 48.3 ps after the tree and 48.5 ps on
  global routes (top-8), the first time a tree's spread carried over to global routes; 64.6 ps
  after the tree on top-9's placement. A balance of every core_clk register to one fixed target
  (a trial, not in the flow) reached 40.7 ps but cost 3,168 buffers and 40.5 ps of setup.
- Static drop at the top: 1.42% on VDD and 1.30% on VSS at the west SRAM `u_head_mc`, against 1.2%
  (top-5). The current grid gives the three head-state arrays M5 at 2.7 um; no drop analysis has
  judged it yet.
- `core_rst_n` and `north_valid` meet logic at the top with no buffer at the pin in top-5; the
  current flow buffers both at the pin, not yet seen by sign-off.
- Flat timing (`make flat-timing`) reads both levels whole, a session per mode and corner, and
  fails on timing on top-5: setup -255.8 ps at SS from `class_round[9]_reg` into lane 7, 20.2 ps
  worse than the top's own sign-off reads through the lane's model, and hold as the top's sign-off.
- The top's `levels` check has not been run since the lane passed.
- Weaknesses found by reading, not by a failing test: a credit's own update in a lane is not held
  off by the refresh block, so it may bring a word to the new round before a charge granted in the
  previous round lands, against the rule that a charge counts in the round of its grant; no bench
  run checks this. The class-share bounds of the bench (a factor of 1.25) were set knowing the size
  of the mutants they catch, and one of them (mutant 17) shows in one pairing of classes only.
- Weaknesses of the flow: the clock balance only delays leaves, so a late subtree sets its target
  (it is out of the flow); the lane taps of top-8 and top-9 end up to 18 ps off the top's mean
  against an 8 ps tolerance, since the tap search guesses the isolated taps' delay; the clock-gate
  taps of `u_cfg_regs` read 27 to 33 ps later on global routes than on placement estimates (top-8);
  the top's tree leaves seven `core_clk` leaf buffers with no sinks; flat hold in shift mode at FF
  (-81.0 ps) differs from the top's sign-off (-83.0 ps), not looked into.
- Revision B's top (`signoff/mcs_eco.toml`) carries revision A's misses (eco-2, on top-5); its lane
  passes every check (again on this machine, 30 checks). `make handoff-a` ran once on copies of
  top-5's and lane-5's final databases and wrote its 15 files in about 15 minutes; the hand-off of
  both revisions from one build, a `make signoff` from an empty folder and release 1.0 are not
  done.
- CI (`.ci/run`) passed on a fresh clone of 63ea16c in 20 min 36 s with an empty HOME.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on the top and `--only
lock,design,bench` on the lane, the four-state reset check, both levels through global placement
with `signoff run --early` (the top against the views of the lane's tree stage), the top's goals
on its placed database, and the floorplan, scan and pin-order checks. `.ci/run` on a fresh clone of 63ea16c passed
in 20 min 36 s with an empty HOME, beside two tops' global and detailed routes; the commits after it
change records and the README only.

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
