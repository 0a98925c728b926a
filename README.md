# Anyang-MCS

Anyang-MCS is the multicast VOQ fairness scheduler of one ingress core of a scheduled-fabric chip.
Every core cycle it grants one cell of up to 256 bytes from 512 unicast virtual output queues
(64 destinations by 8 classes) and 64 multicast queues, under per-class deficit round robin, a
weighted class arbiter and per-destination credit from the fabric. Multicast grants are charged
once for every copy. The block is one flat level, `mcs` (top module `mcs_top`), in the ASAP7 kit at
900 MHz, with eight deficit banks and twelve SRAM macros in all.

![global placement of the block, run place-2: macros in orange, cell density in blue, ECO blockages in green, pins in red](runs/layout.png)

## Targets and results

Figures come from the runs named, on the commits given in `runs/index.rst`. Timing is at SS
(0.63 V, 100 C) with 5% OCV and 33 ps setup uncertainty, before the clock tree.

| target | specification | result | run |
| --- | --- | --- | --- |
| core clock | 900 MHz (1.111 ns) at SS, setup and hold at SS and FF | setup WNS -961.7 ps after placement (-89.5 ps before the pending credit sums), hold not yet timed | place-2 (9181907), place-1b (89b529d) |
| fabric credit clock | 800 MHz, asynchronous | constrained, not yet timed after placement | |
| west, east, north port budgets | 450, 560, 560 ps | in the SDC from the mean clock arrival; the early sign-off's sdc check passes | CI early sign-off |
| head update to first grant | at most 7 cycles | 6 | bench `test=latency` |
| grant rate, sustained workload | 100% | 99% | bench `test=workload` |
| copy charges per cycle | 8 (800 per 100 cycles) | 800 | bench `test=fanout` |
| outline | 2:1, west to east, 52% starting utilization | 308.6 x 154.4 um core at 52% | place-2 floorplan (RTL 9181907) |
| SLVT share | at most 25% of cells | 16.3% | synth-2 (9181907) |
| cells | about 50,000 planned, 150,000 allowed in synthesis | 160,336 | synth-2 (9181907) |
| signal layers | M1 to M7 | not routed yet | |
| static IR drop | within 2% per rail | not analysed yet | |
| mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 15 of 20 | signoff mutants (26992c7) |

## Status

The block is not signed off. The RTL is complete at full size with eight deficit banks, and the
testbench passes all ten of its runs on it. Floorplan, power grid and placement run from the
flow. Clock trees, scan stitching, routing, GDS and the full sign-off run have not been done yet,
so every check that needs them stands in `signoff/pending`.

Open items with figures:

- Synthesis gives 160,336 cells, over the 150,000 allowed. The per-word pending credit sums of the
  lanes take most of the growth (`runs/pending-credit-sums.rst`).
- The grant rate of the sustained workload is 99 with the bench's first seed, against 100.
- Placed setup timing misses by 961.7 ps on the current RTL (place-2). Flat synthesis merged the
  eight lanes' equal credit registers into one, which then drives the pending-sum multiplexers of
  every lane across the die, and the placement constraints leave a reset bypass path open
  (`runs/place-2.rst`). Before the pending credit sums the miss was 89.5 ps (place-1b).
- The 6-bit class round cannot see a word that falls 64 rounds behind (`doc/interface.rst`,
  Deficit rounds).
- The token refill of a fanout class waits while that class is being debited, and is skipped for
  its 256-cycle period if it is still waiting when the next class's slot starts. The interface
  says every 256 cycles, and the bench does not yet check refills below 32 bytes.
- Four mutants that change port behaviour survive (`doc/verification.rst`, Surviving mutants).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/mcs.toml --only lock,design,bench`, the flow through placement, the
early sign-off of the placed database (`signoff run --early`), and the floorplan and scan check
with its bad cases. A fresh clone took about 28 minutes for it on this machine (15 cores), with
the function checks and mutants running beside synthesis and placement. Other targets:

| target | what it does |
| --- | --- |
| `make synth`, `make floorplan`, `make place` | flow stages; each saves a database in `build/mcs/` and reruns only when the content of its inputs changes |
| `tb/run_bench.sh [test ...]` | the testbench runs under Verilator |
| `tests/reset_xcheck/run.sh` | the four-state reset check in Icarus |
| `make check-floorplan` | the floorplan and scan check on the placed database |

`build/` may be a link to a folder elsewhere. Every result rebuilds from the committed files.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` is
signed off. It also uses Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, used where it lies.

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
