# Anyang-MCS

Anyang-MCS is the multicast VOQ fairness scheduler of one ingress core of a scheduled-fabric chip.
Every core cycle it grants one cell of up to 256 bytes from 512 unicast virtual output queues
(64 destinations by 8 classes) and 64 multicast queues, under per-class deficit round robin, a
weighted class arbiter and per-destination credit from the fabric. Multicast grants are charged
once for every copy. The block is one flat level, `mcs` (top module `mcs_top`), in the ASAP7 kit at
900 MHz, with eight deficit banks and twelve SRAM macros in all.

![the routed block of run route-4: macros in orange (the banks in back-to-back pairs), cells in blue, ECO blockages in green, pins in red; its wires are in runs/layout-wires.png](runs/layout.png)

## Targets and results

Figures come from the runs named, on the commits given in `runs/index.rst`; the newest are from
RTL 9a0233a, the RTL frozen for the first full pass, and from runs `cts-6`, `route-3` (flow of
commit 10bea83) and `groute-1`. Timing is at SS (0.63 V, 100 C) with 5% OCV
and 33 ps setup uncertainty.

| target | specification | result | run |
| --- | --- | --- | --- |
| core clock | 900 MHz (1.111 ns) at SS, setup and hold at SS and FF | setup WNS -17.8 ps after placement (place-8); after the tree and its bounded repair -17.8 ps, TNS -46.1 ps, hold WNS -45.8 ps (cts-4); on global-route parasitics -240.2 ps, and -124.9 ps (TNS -62,372 ps, hold -81.0 ps, TNS -18,031 ps) after electrical repair, with no timing repair after the tree (cts-6, the repeat of cts-4 that route-3 routes; route-1 read -135.8 ps on the same tree); a setup repair on those parasitics reached -59.2 ps (TNS -16,657 ps) before it was stopped (groute-1), and the global-route stage's own, bounded to 600 moves, -54.3 ps (TNS -4,174 ps) before its hold repair | place-8, cts-4, cts-6, groute-1 (9a0233a) |
| fabric credit clock | 800 MHz, asynchronous | setup met at placement, worst slack +399.8 ps in place-5; hold not yet timed alone | place-5 (938696d) |
| west, east, north port budgets | 450, 560, 560 ps | in the SDC from the mean clock arrival; the west and north input registers are clocked 45 to 55 ps after that mean and fail hold by up to 44.3 ps at FF | cts-4 |
| head update to first grant | at most 7 cycles | 6 | bench `test=latency` |
| grant rate, sustained workload | 100% | 100 (7,479 grants in 7,500 cycles) | bench `test=workload` (8b816e6) |
| copy charges per cycle | 8 (800 per 100 cycles) | 800 | bench `test=fanout` |
| outline | 2:1, west to east, 52% starting utilization | 310.8 x 155.5 um core (die 312.984 x 157.680 um) at 52%, 60% after placement, 64% after the tree and hold buffers | place-8, cts-4 (9a0233a) |
| SLVT share | at most 25% of cells | 14.7% at synthesis, 14.8% after placement, 13.5% after the tree | place-8, cts-4 |
| cells | about 50,000 planned, 150,000 allowed in synthesis | 144,794 with buffers and ties aside (the size check's count; `signoff` size passes), 155,766 in all; 181,341 after the tree and 12,710 hold buffers | synth of place-8, cts-4 (9a0233a) |
| scan | full scan, 8 chains on core_clk and 1 on fab_clk | 31,550 scan flops in chains of 3,874 or 3,875 and 554; the shift simulation passes on a stitched copy | place-8, `runs/scan-stitch.rst` |
| clock tree | clock-pin slew at most 60 ps at TT; macros about 40 ps ahead of their registers; 25 ps spread inside `elig_arb` | slew 62.4 ps; macros 36.9 to 53.2 ps ahead, at most one hold buffer on a macro input; `elig_arb` spread 34.0 ps on placement estimates, 57.8 ps on global-route parasitics (cts-6) | cts-4, cts-6 |
| signal layers | M1 to M7 | M2 to M7 in the flow; global route of the cts-4 tree ended with no overflow, twice; the detailed route's first iteration left 121,099 violations, half on M2 | route-1, cts-6, route-3 |
| static IR drop | within 2% per rail | not analysed yet | |
| coverage | 90% of lines and branches | 99.5% of lines, 98.1% of branches | signoff coverage (9a0233a) |
| mutants | 85% of 30, 70% of 20 in control logic | 26 of 30, 14 of 20 | signoff mutants (9a0233a) |

## Status

The block is not signed off. The RTL is frozen at commit 9a0233a (see below). The RTL is complete
at full size with eight deficit banks, the testbench passes all ten of its runs, and the bench
goals, coverage and mutants pass in `signoff`. The flow runs from synthesis to GDS. In
`route-4` (`make signoff` at commit 6c48208), the global-route stage's bounded setup repair took
setup to -54.3 ps (hold -81.0 ps, not repaired), the router's first iteration saved the block's
first routed database with 120,902 violations, half on M2, in 3 h 51 min, the final stage
streamed the GDS. `route-5` ran `make signoff` again from an empty build folder at commit
596bb2c: every stage repeated `route-4`'s figures exactly, and the whole sign-off run (func and
shift at SS, TT and FF) ended with setup slack -117.0 ps and hold -52.5 ps, 5,531 shorts in the
GDS, clock-pin slew 88.6 ps at TT and 2.33% IR drop; the scan shift simulation and the reset check
passed and the `elig_arb` skew read 57.5 ps. `route-6` (`make signoff` from an empty build folder
at commit 3db7216, sign-off configuration of 889dd10) repeated those figures, and its whole
sign-off run ended `SIGNOFF OPEN`: 20 groups pass, and rtl, routing, ir, drc, lvs, slack, clocks
and electrical are open, each on its row of `signoff/pending` with its figure
(`runs/route-6.rst`); `runs/signoff.csv` is that run's record, unchanged since `route-4`. The
figures of this README come from `route-5` and `route-6` unless another run is named.

The flow of commit e3c500a, after those runs, changes three things that their reports called
for: synthesis keeps registers out of the memories' read ports (`-nordff`), so that no register
loses its RTL name, and sign-off's rtl check passes on its scan-swapped netlist; each constant pin
gets a tie cell of its own, where one tie-high cell drove 526 pins with 15 ns of slew; and
`fab_rst_n` and the scan inputs get a buffer at their pins. It has been run through the
router's first iteration (`groute-2`: setup -40.0 ps at global route after the bounded repair,
TNS -410 ps, 11.5% less wire, an `elig_arb` spread of 18.7 ps on placement estimates, hold
-160.1 ps behind one slow clock gate; 97,823 router violations against 120,902), not yet through
the final stage or signed off (`runs/groute-2.rst`).

RTL freeze: the RTL of commit 9a0233a is frozen (`runs/rtl-freeze.rst`). From there on an RTL
change needs a reason from a report, a review or a failing test, named in its commit message.
The die outline that the 52% starting utilization gives is in `doc/plan.rst` (Floorplan).

Closed:

- Clock-domain crossings: with the credit FIFO's synchroniser entry naming the registers that
  synthesis builds (the write pointer named after its synchronizer's input, the read pointer's
  top bit merged with `read_binary[4]`), sign-off's crossings check passes 7 of 7 (`route-6`).
- The round-robin pointers of `elig_arb` load through a hold multiplexer on the free clock, where
  each had a clock gate whose own subtree put its clock pin 110 to 120 ps ahead of the registers
  that compute its enable. Placement reads -17.8 ps on one endpoint (place-8), and after the tree
  the worst path is no longer a gate's enable (`runs/cts-4.rst`).
- Bench goals: grant rate 100, copy charges 800 per 100 cycles, head update to grant 6 cycles.
- Coverage (99.5% of lines, 98.1% of branches) and mutants run in CI.
- Size: 144,794 synthesized cells with buffers and ties aside, under the 150,000 allowed.
- Nine scan chains are stitched by placement, checked in CI (`make check-scan`) and shifted in a
  gate-level simulation (`make scan-sim`, `runs/scan-stitch.rst`); the simulation and its two bad
  cases passed again on the build of `route-2` (188 s), as did the four-state reset check.
- Macro clocks hang on the register tree 37 to 53 ps ahead of their launching registers, with at
  most one hold buffer on a macro input (`cts-4`).

Open, with figures:

- Timing after the tree: setup -17.8 ps on five endpoints and hold -45.8 ps (cts-4). The hold
  misses are the west and north input registers, clocked 45 to 55 ps after the mean clock arrival
  that the port budgets count from, and scan-in pins of the lanes' gated pending-sum words. The
  tree must clock the port registers nearer the mean, as sign-off's clocks check also asks.
- On global-route parasitics setup reads -240.2 ps, and -124.9 ps (TNS -62,372 ps; hold
  -81.0 ps) once 251 nets over the slew limit are buffered, against -17.8 ps on placement
  estimates (cts-6; route-1 read -135.8 ps on the same tree). The worst paths are the lanes'
  pending-sum writes, launched from registers behind a lane's credit clock gate 62.6 ps after
  their capture (`runs/cts-5.rst`), and the arbitration loop of `elig_arb`, whose clock spread
  is 57.8 ps on routed wires. No stage repairs timing after the tree yet.
- The clock tree: clock-pin slew at TT is 62.4 ps against 60, at a leaf of a lane's credit-gate
  subtree, and the spread inside `elig_arb` is 34.0 ps against the 25 ps of DR-10. A tap change
  that halved that spread on placement estimates lost 43 ps of setup and 84 ps of hold at global
  route and was not kept (`cts-5`).
- Detailed routing: the stage runs the router's first iteration only, which routes every net,
  and saves what it leaves: 120,902 violations in `route-4`, half of them on M2 beside the
  cells' pins (`eolKeepOut`, shorts, spacing), in 3 h 51 min on twelve threads with up to 8 GB in
  swap. Three iterations of this block would take ten hours or more, and on a small trial a second
  call of the router on a routed database repaired little of what the first left, so a route
  cannot be spread over sessions that way (`runs/route-3.rst`). The violations stand in
  `signoff/pending` (routing, drc, lvs).
- Setup on global-route parasitics: the global-route stage repairs it, bounded to 600 moves over
  the worst fifth of the failing endpoints, and took the cts-6 global route from -240.2 ps
  (TNS -128,222 ps) before any repair to -54.3 ps (TNS -4,305 ps at the stage's end) in 28 minutes,
  with 14.2% SLVT and no overflow after its incremental route (`runs/groute-1.rst`, `route-4`).
  Hold is not repaired there: on global-route parasitics one pass of the hold repair visits every
  failing endpoint, re-timing setup and rerouting for each buffer, and had not ended its first pass
  over 4,101 endpoints after an hour, so the stage ends after the setup repair (commit 6c48208) and
  reads hold -81.0 ps (TNS -18,060 ps). Derating M2 to 0.45 in global routing, against half of the
  router's violations being on M2, cut the M2 demand by 18% with no overflow, but took the setup
  TNS before repair from -128,222 to -415,934 ps, and was taken back (`runs/route-3.rst`). A
  post-route timing repair stage (`flow/mcs/eco.tcl`: extraction, bounded setup and hold repair,
  rerouting of the changed nets) is written and not yet run or wired into the Makefile; by the
  small trial above, a second call of the router repairs little of what the first route left.
- The 6-bit class round cannot see a word that falls 64 rounds behind (`doc/interface.rst`,
  Deficit rounds).
- The token refill of a fanout class waits while that class is being debited, and is skipped for
  its 256-cycle period if it is still waiting when the next class's slot starts. The interface
  says every 256 cycles, and the bench does not yet check refills below 32 bytes.
- Four mutants of 30 and six of 20 in control logic survive. Four change nothing at the ports;
  the others are not reached by any run, among them a pending sum of 16 KB or more and a head
  update with an invalid queue number (`doc/verification.rst`, Surviving mutants).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/mcs.toml --only lock,design,bench,coverage,mutants,goals`, the
four-state reset check, the flow through global placement and scan stitching, the early sign-off
of the globally placed database (`signoff run --early`), and the floorplan and scan-chain checks
with their bad cases. A fresh clone of 6880a57 took 1,868 s for it on this machine, with nothing
else of size running, against the 20 minutes aimed at, and a fresh clone of 7cc49e9 passed in
1,987 s beside two clock-tree runs, one of bf2855a, with the route stage's jemalloc, in 2,037 s
with nothing else running, one of 28cca6b in 2,065 s beside the twelve-thread detailed route of
`route-3`, one of 15a8f3d in 1,795 s beside the global-route stage, one of a9c6e01 in 983 s with
nothing else of size running, on the faster machine of `route-5`, and one of e3c500a (the flow
of `groute-2`) in 1,090 s beside the end of `route-6`'s sign-off step; the later commits change
documents, `signoff/pending` and a diagnostic script (`flow/lib/drc_bins.py`) only. Other targets:

| target | what it does |
| --- | --- |
| `make synth`, `make place`, `make cts`, `make global_route`, `make route`, `make final` | flow stages; each saves a database in `build/mcs/` and reruns only when the content of its inputs changes |
| `make stitch`, `make check-scan`, `make scan-sim` | scan stitching, the chain check with its bad cases, and the scan shift simulation of every chain |
| `tb/run_bench.sh [test ...]` | the testbench runs under Verilator |
| `tests/reset_xcheck/run.sh` | the four-state reset check in Icarus |
| `make check-floorplan` | the floorplan and scan check on the placed database |
| `make check-targets` | the targets that `signoff` does not measure, on `build/mcs/final.odb` or `TARGETS_DB` |
| `make signoff` | the flow to GDS (every stage whose inputs changed, so all of them in a clean checkout), `signoff run signoff/mcs.toml --record` and the project's own scripts; it takes hours and stays out of CI |

`make check-targets` holds a database to the SLVT share of cells (at most 25%), the 52% starting
utilization, the 2:1 outline with its long axis west to east and the 25 ps clock spread inside
`elig_arb`, and reports the final utilization and each clock's arrival at its registers.
`tests/run_cases.sh targets` shows each item failing on a damaged database. The block is flat,
so there is no flat-timing script across a hierarchy.

`make signoff` runs its parts one after the other, and each part rebuilds what its inputs need:
a flow change that lands in the checkout while it runs is taken up by the parts after it (in
`route-6` the scan shift simulation ran on a rebuilt stitch, and check-targets refused the
floorplan log that the rebuild wrote). Change the flow in another checkout while it runs.

`build/` may be a link to a folder elsewhere. Every result rebuilds from the committed files.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` is
signed off. It also uses Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, used where it lies. The
detailed route stage preloads jemalloc (Debian's `libjemalloc2`) into OpenROAD, since the router
outgrew this machine's memory with glibc's malloc (`runs/route-2.rst`); `make route` stops if it is
missing.

## Contents

| folder | contents |
| --- | --- |
| `doc/` | plan, interface, verification and design review |
| `rtl/` | SystemVerilog, one module per file; `macros/` holds the behavioural models of the SRAM macros |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC by mode (`func`, `shift`) and the clock-domain crossings |
| `flow/` | Tcl flow library and the block's stage scripts |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `tests/` | the project's own checks and their cases |
| `runs/` | run table, run records and the layout picture |
