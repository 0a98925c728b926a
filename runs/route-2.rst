First full pass to GDS and sign-off
===================================

Run ``route-2`` was to take the block through detailed routing, fill, the GDS and a whole
``signoff run signoff/mcs.toml``. Its stages, all in one build folder that started empty:

- ``make place`` with the files of commit c8a18a9 (RTL 9a0233a): synthesis to detailed placement,
  repeating ``place-8`` (``place: setup WNS -17.8 ps, TNS -17.8 ps, 161631 cells, 14.8% SLVT``).
- the clock tree and global route of ``cts-6`` (``runs/cts-5.rst``), run in a second folder with
  the committed tree script beside the rejected ``cts-5``. Their two databases were copied into
  the build folder, and ``make`` recomputed the two stages' input stamps from the committed
  files, so that it counted both stages as built from them.
- ``make signoff`` at commit 7cc49e9, meant to run the detailed route (bounded to the router's
  first iteration, commit 0c62f46), the final stage with fill and the GDS, ``signoff run
  signoff/mcs.toml --record``, the scan shift simulation, the four-state reset check and
  ``make check-targets``. Its sign-off part was stopped before it began, and the detailed route
  did not finish in three attempts (below), so this pass has no routed database, GDS or sign-off
  run. The scan shift simulation and the reset check ran on the build folder by hand.

Global route
------------

The tree of ``cts-6`` routed with no overflow after thirteen extra iterations:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              997006        654664           65.66%             0 /  0 /  0
   M3             1585757        834294           52.61%             0 /  0 /  0
   M4             1364483        797217           58.43%             0 /  0 /  0
   M5             1207613        250716           20.76%             0 /  0 /  0
   M6              915224        349423           38.18%             0 /  0 /  0
   M7              806478         20981            2.60%             0 /  0 /  0
   Total          6876561       2907295           42.28%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2072942 um
   [INFO GRT-0303] Global routing runtime = 00:12:04
   global_route_before_repair: setup WNS -240.2 ps, TNS -128221.8 ps, 181348 cells, 13.5% SLVT
   [INFO RSZ-0034] Found 251 slew violations.
   [INFO RSZ-0038] Inserted 517 buffers in 251 nets.
   global_route: 0 nets with antenna violations
   global_route: setup WNS -124.9 ps, TNS -62372.4 ps, 181865 cells, 13.5% SLVT
   global_route: hold WNS -81.0 ps, TNS -18031.4 ps
   Design area 31168 um^2 64% utilization.

Detailed route
--------------

The router ran on twelve threads with nothing else of size beside it:

::

   [INFO DRT-0166] Complete pin access.
   [INFO DRT-0267] cpu time = 02:50:37, elapsed time = 00:14:32, memory = 2174.80 (MB), peak = 2312.41 (MB)
   [INFO DRT-0182] Complete track assignment.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 32016 violations.
       elapsed time = 00:22:08, memory = 40138.49 (MB).

The router's progress through its first iteration, its own lines (elapsed time from the start of
the iteration):

::

   Completing 10% with 0 violations. elapsed time = 00:05:38, memory = 18913.46 (MB).
   Completing 20% with 0 violations. elapsed time = 00:10:54, memory = 32302.40 (MB).
   Completing 30% with 32016 violations. elapsed time = 00:22:08, memory = 40138.49 (MB).
   Completing 40% with 32016 violations. elapsed time = 00:34:51, memory = 40845.39 (MB).
   Completing 50% with 32016 violations. elapsed time = 00:51:47, memory = 46373.22 (MB).
   Completing 60% with 60939 violations. elapsed time = 01:15:20, memory = 46930.14 (MB).
   Completing 70% with 60939 violations. elapsed time = 01:36:21, memory = 47312.54 (MB).

The memory the router reports grew to 46.4 GB at half the iteration, where route-1 had stopped at
40%; the machine has 47 GB and no swap. So that the router would not be killed for want of memory,
56 GB of swap files were added on the machine's disk during the run (not part of the project; a
new machine has none). Swap came into use between 60 and 70% of the iteration (5 GB of it at
70%). The tenths of the iteration took 5 to 24 minutes each, longer as the iteration went on;
how much of that the swap cost was not measured.

``make signoff`` was started for this pass. Its sign-off part was stopped before it began (the
shell that runs the target's parts was killed, while the route and final stages went on under
their own ``make final``), because a whole ``signoff run`` of the routed block would not have ended
inside the session.

The router did not reach 80%. At 15:49, 2 h 11 min into the iteration and 32 minutes after its
70% line, it held 46.3 GB resident and 6.6 GB in swap (53.7 GB of address space) and ran on about
one core (92% of one CPU, load 1.4) where it had used twelve: it was waiting on its pages. It
was stopped, since it would not have ended inside the session.

The router's memory grows with the part of the die that is routed (19 GB at 10%, 32 GB at 20%).
One candidate cause, not shown by this run: this build of OpenROAD uses glibc's malloc, which gives
a process up to eight arenas for each core; each thread keeps the arena it first used, and an arena
keeps what a burst once needed while anything above it is live. The next attempt sets
``MALLOC_ARENA_MAX=2`` for the detailed route only (in the Makefile's rule for the stage), and is
judged by its memory at 10% and 20% of the first iteration against the figures above.

Second attempt, two glibc arenas: ``make final`` restarted the route stage at 15:50 with
``MALLOC_ARENA_MAX=2``. Its pin access had done 10,000 pin groups after about 20 minutes, where the
first attempt had finished all of pin access in 14.5: the twelve threads were contending for two
arenas. It was stopped at 16:10, before its memory could be compared.

Third attempt, jemalloc: the stage now preloads Debian's jemalloc (``libjemalloc2``, already on
this machine) into the router, and ``make`` stops at once where it is missing. Started at 16:10,
its pin access did 50,000 groups in 5 minutes, at the first attempt's pace. Its own lines:

::

   [INFO DRT-0166] Complete pin access.
   [INFO DRT-0267] cpu time = 01:46:37, elapsed time = 00:08:57, memory = 2000.20 (MB), peak = 2141.59 (MB)
       Completing 10% with 0 violations.
       elapsed time = 00:04:42, memory = 18000.32 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:09:32, memory = 30624.10 (MB).

The router's own memory figure is about what it was with glibc's malloc (18.0 and 30.6 GB against
18.9 and 32.3), but it is a figure of the moment of the report. Read from the process
(``VmRSS`` and ``VmHWM`` in ``/proc``) every ten seconds for three minutes after the 20% line,
the router held 8.9 to 12.0 GB, with a peak of 36.6 GB so far: the memory comes in bursts, and
with jemalloc the resident size falls back between them, where in the first attempt the machine's
used memory only grew. Pin access took 8 min 57 s against 14 min 32 s, and each tenth of the
iteration a little less than before (4:42 and 9:32 against 5:38 and 10:54). It reached 30% of the
iteration at 19:01 with 32,016 violations (the first attempt's count at 30%), and held 24.6 GB
resident at 16:50 with a peak of 38.4 GB; 40% came at 31:03 (27.7 GB reported), against 34:51 in
the first attempt, and 50% at 46:18 (42.5 GB reported) against 51:47. At twelve to fifteen
minutes a tenth the iteration needed over an hour more, longer than was left of the session, so
the attempt was stopped at 17:11, past 50%, to let CI run on the commit being landed. No routed
database came of this pass. Given a jemalloc that is not there, ``make -n build/mcs/route.odb
JEMALLOC=/nonexistent`` stops with "No rule to make target '/nonexistent'", as it must.

Project scripts on this build
-----------------------------

The parts of ``make signoff`` that do not need the routed database ran on this build folder:
``make scan-sim`` (188 s) and ``tests/reset_xcheck/run.sh`` (79 s), each with its bad cases.

::

   chain 0: 3874 flops, 3941 bits checked, 0 wrong
   chain 8: 554 flops, 7260 bits checked, 0 wrong
   normal case: SCAN SHIFT PASS: 9 chains, 0 s
   scan_shift_chain_one_longer: fails as it must (SCAN SHIFT FAIL: 1 of 9 chains)
   scan_shift_fab_chain_four_shorter: fails as it must (SCAN SHIFT FAIL: 1 of 9 chains)
   SCAN SHIFT PASS
   normal case: XCHECK PASS 151 checks
   reset_xcheck_before_reset: fails as it must (XCHECK FAIL 1 of 152 checks)

The reset check notes, as before, that Icarus cannot compile the RTL itself and simulates the RTL
as elaborated by Yosys. ``make check-targets`` and the sign-off run wait for the final database.
