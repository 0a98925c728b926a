# Anyang-MCS

Anyang-MCS is the multicast VOQ fairness scheduler of one ingress core of a scheduled-fabric chip.
Every core cycle it grants one cell of up to 256 bytes from 512 unicast virtual output queues
(64 destinations by 8 classes) and 64 multicast queues, under per-class deficit round robin, a
weighted class arbiter and per-destination credit from the fabric. Multicast grants are charged
once for every copy. It is built in the ASAP7 kit at 900 MHz in two levels: the update lane with
its deficit bank is hardened once as `lane` (module `update_lane`) and placed eight times in the
top level `mcs` (module `mcs_top`), with 12 SRAM macros in all.

![the placed top of run top-3: the eight lanes and the SRAMs in orange (north row mirrored about X), the top's cells in blue by density, the head-state arrays at the west edge and the group table in the north row's middle column](runs/layout.png)

## Targets and results

The block is not signed off. The figures below come from the runs named, on the commits given in
`runs/index.rst`. The hardened levels have not yet been routed to the end, so most sign-off
figures are still those of the flat block (`route-6`), which could not be routed inside a
session and led to the hierarchy. Timing is at SS (0.63 V, 100 C) with 5% OCV and 33 ps setup
uncertainty.

| target | specification | result | run |
| --- | --- | --- | --- |
| core clock | 900 MHz (1.111 ns) at SS, setup and hold at SS and FF | lane: +74.5 ps after placement, +36.3 ps setup and +10.0 ps hold after its tree, +4.9 ps setup and -44.1 ps hold on global-route parasitics after the bounded repair (lane-3; lane-1 read -110.4 and -35.0 ps there); top: -56.9 ps after placement on the arbitration loop (top-3), -61.1 ps with hold met after its tree (top-cts-1); flat block at sign-off -117.0 ps setup, -52.5 ps hold (route-6) | lane-3, lane-1, top-3, top-cts-1, route-6 |
| fabric credit clock | 800 MHz, asynchronous | met at placement in the flat block (+399.8 ps) | place-5 |
| west, east, north port budgets | 450, 560, 560 ps | in the SDC from the mean clock arrival; early sign-off of the top passes sdc, constrained and exceptions on its placed database | top-1 (early) |
| head update to first grant | at most 7 cycles | 6 | bench `test=latency` |
| grant rate, sustained workload | 100% | 100 | bench `test=workload` |
| copy charges per cycle, credits at the full north rate with balances in debt | 8 (800 per 100 cycles) | 800 | bench `test=fanout` |
| outline | 2:1, west to east, 52% starting utilization, die at most 49,411 um2 | 313.362 x 157.680 um (49,411.0 um2), fixed at RTL freeze; lane 68.472 x 55.620 um at 54.6% of its core at synthesis, top's own cells 51% of the area left by the lanes and SRAMs | top-3, lane-2 |
| SLVT share | at most 25% of cells | lane 17.6% after placement, top 14.7% after placement, 16.0% over both levels with the lane counted eight times (check-targets on the placed top of top-1 and the lane's tree) | lane-2, top-3, top-1 |
| cells | about 156,000 at synthesis | lane 12,727, top 66,520 with the lanes as black boxes, 168,336 in all | lane-2, top-3 |
| scan | full scan, 8 chains on core_clk and 1 on fab_clk | one segment of 2,643 flops in each lane; chain i runs through lane i and 1,247 top flops, chain 8 through 554 fab_clk flops; the shift simulation passed through all nine chains on the stitched netlists of top-1 | lane-2, top-3, top-1 |
| clock tree | clock-pin slew at most 60 ps at TT, macros about 40 ps ahead of their registers, 25 ps spread inside `elig_arb` | lane: 40.9 ps slew, bank 36.4 ps ahead with no hold buffer on its inputs; top: 43.1 ps slew, SRAMs 36 to 60 ps ahead, lanes' registers within -34.0 to +32.1 ps of the top's mean, `elig_arb` spread 71.8 ps | lane-1, top-cts-1 |
| signal layers | M1 to M7 | lane M2 to M6, top M2 to M7 over the lanes on M7 only | lane-1 |
| static IR drop | within 2% per rail, 0.8% in a lane and 1.2% at the top | not analysed on the hardened levels; the flat block read 2.33% | route-6 |
| coverage | 90% of lines and branches | top 99.8% of lines, 99.1% of branches; lane 99.4% and 99.2% | signoff coverage (65fe9ba) |
| mutants | 85% of 30, 70% of 20 in control logic | top 28 of 30, 16 of 20; lane 27 of 30, 19 of 20 | signoff mutants (65fe9ba) |

## Status

Closed:

- The update lane is hardened (HR-3): it keeps no bank number and takes no parameter, and the
  top decodes a valid per lane and appends the bank number to its flags. It has `spare_in` for
  revision B (tied low at the top) and a scan segment of its own.
- A class's round is held while any lane owes it an urgent refresh, so no word falls 64 rounds
  behind its class (HR-4). A fanout-class counter takes its refill and a debit in one update, so
  every class is refilled every 256 cycles (HR-5); the bench's `refill` run failed before that fix.
- Copies with all balances in debt and credits at the full north rate reach 800 per 100 cycles
  (HR-6).
- The head-state arrays are written from registers one edge after the head-valid flag is set,
  each unicast array with its own half-select register, after the top's placement showed the
  port register's decode driving 192 mask pins through a chain of slew buffers.
- The flow builds each level: synthesis (the lane as a black box at the top), floorplan, scan
  swap, grid, global placement, scan stitching, placement, clock tree, global route, detailed
  route, fill and GDS, and the lane's views (abstract and one Liberty model a corner, each in a
  session of its own). Early sign-off of both levels passes on their placed databases.

Open:

- Routing of both levels. The lane's first route left 15,756 violations after the router's first
  iteration, a third of them M2 end-of-line keep-outs, in line with the global router's use of
  each layer (`runs/lane-1.rst`). Its placement now keeps a free site beside every cell and its
  layer adjustments move a fifth of the M2 and M3 demand to M5 and M6 (run `lane-2`). A free site
  beside every cell made the global route overflow (`lane-2`), and the next placement (`lane-3`,
  density 0.62, routability-driven) routes globally with setup +4.9 ps after repair, but the
  global-route stage crashed with signal 11 in every one of its six runs on the lane, on one
  thread and on eight, in the router's layer lookup or in `write_db` (`runs/lane-3.rst`), so no
  lane has been routed in detail since `lane-1`. The flat block never crashed there; the lane's
  routing stops at M6, which is the difference left to test.
- The top has been taken through its clock tree (`top-cts-1`: clock-pin slew 43.1 ps at TT, setup
  -61.1 ps on the arbitration loop, hold met with 1,016 hold buffers against the flat block's
  12,710), not yet through routing. Nothing of the hierarchy has been signed off; signoff/pending
  lists each level's open checks.
- The spread of clock arrival inside `elig_arb` is 71.8 ps after the top's tree, against 25 ps
  (DR-10), and the arbitration loop is the worst setup path of the top.
- The RTL changed after the freeze of 9a0233a (hardening, round hold, refill, head-state write),
  each change with its reason in its commit, and is not frozen again yet.
- In a lane busy with charges and urgent refreshes a multicast copy can wait hundreds of cycles
  before its lane applies it: copies have no bounded wait in such a lane, which is a weakness of
  the design. The reference model now bounds a copy's landing by proven round advances instead of
  cycles (`doc/verification.rst`, Deficit bounds).
- The lane clock taps at the top hit their target within -43 to +25 ps; the flat-timing script
  of both levels is not yet run on routed levels.
- The hand-off target (`make handoff-a`) has run only as a trial on copies of the tree-stage
  databases of `top-cts-1` and `lane-3`. Revision B's layouts and release 1.0 are open.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants,goals` on the top and `--only
lock,design,bench` on the lane, the four-state reset check, both levels through global placement
with `signoff run --early`, the top against views of the lane's tree stage, and the floorplan and
scan checks. A fresh clone of 45d165d passed it in 16 min 58 s with an empty HOME, beside two
global-route runs; the commits after it change records, comments and the global-route stage, which
CI does not run. Other targets:

| target | what it does |
| --- | --- |
| `make lane-synth` ... `make lane-final`, `make mcs-synth` ... `make mcs-final` | flow stages of each level; each saves a database in `build/LEVEL/` and reruns only when the content of its inputs changes |
| `make lane-views` | the lane's abstract and Liberty models, from `build/lane/final.odb` (or `LANE_VIEWS_STAGE=cts`) |
| `make handoff-a`, `make handoff-b`, `make handoff` | the hand-off of revision A, B or both into `build/handoff/a` and `build/handoff/b` (Integration chapter, Hand-off files) |
| `make pins`, `make check-pins` | the Pin order chapter from the top's database (`PINS_DB`), and its comparison with the database |
| `make lane`, `make mcs` | a level to GDS; the top takes the lane's views and GDS |
| `tb/run_bench.sh [test ...]` | the testbench runs under Verilator |
| `tests/reset_xcheck/run.sh` | the four-state reset check in Icarus |
| `make layout` | pictures of the routed levels |

`build/` may be a link to a folder elsewhere. Every result rebuilds from the committed files.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` is
signed off. It also uses Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, used where it lies. The
detailed route preloads jemalloc (Debian's `libjemalloc2`), and `make` stops if it is missing.

## Contents

| folder | contents |
| --- | --- |
| `doc/` | plan, interface, verification, design review, integration and the pin order |
| `rtl/` | SystemVerilog, one module per file; `macros/` holds the behavioural models of the SRAM macros |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC by level and mode (`func`, `shift`) and the top's clock-domain crossings |
| `flow/` | shared stage scripts and kit settings in `flow/lib`, each level's own in `flow/lane` and `flow/mcs` |
| `designs/` | the lane's design description for sign-off |
| `signoff/` | sign-off configurations of both levels, the specification's locked limits and the pending list |
| `tests/` | the project's own checks and their cases |
| `runs/` | run table, run records and the layout picture |
