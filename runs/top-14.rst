The top with the head scan on lane-11 (top-13 and top-14)
=========================================================

Both runs build the top of RTL 4143cb5 against lane-11's views with ``make mcs``, on the flow of
commit 170263d (top-13) and of commit 71a6575 (top-14), which differs before the detailed route only in the top's layer
adjustments and its setup margin on global routes. Every stage up to the tree is the same in both,
and in both the tree stage moved 17 far sinks to a nearer leaf of their own subtree::

   synth: 67557 cells, 15.9% SLVT
   floorplan: die 313.362 x 157.680 um, cells 8530.4 um2, macros and lanes 31965.4 um2, 83.7% of the core at synthesis
   scan stitch: 9 chains, top flops 1249/1249/1249/1249/1248/1249/1249/1249 after each lane (core_clk) and 554 (fab_clk)
   place: setup WNS -27.9 ps, TNS -1173.7 ps, 70797 cells, 16.2% SLVT
   cts: clock arrival spread over 4619 registers u_elig_arb.*: 41.7 ps late, 27.5 ps early
   cts: setup WNS -14.1 ps, TNS -278.7 ps, 74276 cells, 15.6% SLVT
   cts: hold WNS 9.1 ps, TNS 0.0 ps

The lanes' registers sit from -11.2 to +17.1 ps off the top's mean register arrival (tolerance
8 ps). The ``elig_arb`` spread after the tree is 41.7 ps, against 20.1 ps in top-12 on lane-10's
views and DR-10's 25 ps.

top-13: overflow beside the head scan
-------------------------------------

top-13's first global route stopped with 110 gcells over (GRT-0116), all on horizontal layers (M4
72, M2 19, M6 18, M5 1) and all in two one-gcell columns across the centre band, at x = 92.9 and
114.6 um from y = 57 to 101 um. The router suggested dropping the 5% adjustment of those layers.
top-12, with the same floorplan and no head scan, had no overflow; the scan's eight 64-to-1
multiplexers gather all 512 unicast head bits of the arbiter, which adds that many nets across the
band. top-14 gives M4 and M6 their whole capacity (adjustment 0 in place of 0.05).

top-12's extracted wires had read 103 ps worse than its global routes after their repair (-9.6
against -112.9 ps), so top-14 also sets the setup margin of the repair on global routes to 100 ps
in place of 20.

top-14: global route
--------------------

The first global route left no overflow, at 42.1% of the resources::

   global_route_before_repair: setup WNS -220.4 ps, TNS -64542.1 ps

After the electrical repair (35% under the slew limit) the setup repair started from -120.2 ps with
1,844 failing endpoints against its 100 ps margin, and 24 minutes later it aborted::

   [INFO RSZ-0099] Repairing 368 out of 1844 (20.00%) violating endpoints...
   std::stack<...>::top(): Assertion '!this->empty()' failed.
   Signal 6 received
    6# odb::dbDatabase::commitEco(odb::dbBlock*)
    7# rsz::Resizer::journalEnd()

The abort lies in the resizer's ECO journal, not in the design, and top-12 repaired to a 20 ps
margin on the same flow without it. The next run (top-15, commit 3f81f69) keeps the layer
adjustments of top-14 and goes back to the 20 ps margin; the extracted wires' 100 ps step is left
to the repair stage's threshold-voltage swaps.

top-15: global route
--------------------

top-15 repeated every stage up to the tree exactly and routed globally with no overflow::

   global_route_before_repair: setup WNS -220.4 ps, TNS -64542.1 ps
   global_route_setup_repair: setup WNS -43.6 ps, TNS -546.6 ps
   global_route: setup WNS -63.3 ps, TNS -3489.5 ps
   global_route: hold WNS 10.1 ps, TNS 0.0 ps

The repair to the 20 ps margin made 409 moves (163 buffers, 528 resized cells) and ended at
-43.6 ps, and the second electrical repair after it (997 buffers in 483 nets on the first one,
583 slews) took setup back to -63.3 ps. top-12, on the RTL before the head scan, read -9.6 ps at
this point. The detailed route started at 12:46 on twelve threads and was running at the last
commit.

top-15: detailed route, stopped
-------------------------------

The detailed route ran from global_route.odb on twelve threads and was stopped after its ninth
iteration, 1 h 31 min in, because it was not converging: 64,057 violations after the first
iteration, then 33,774, 33,590, 15,860, 11,777, 10,250, 9,177, 8,553 and 7,399. top-12, on the RTL
before the head scan and with M4 and M6 at the 5% adjustment, read 42,206 after its first
iteration and 446 after its ninth, and ended at 2. The first iteration's counts by layer point at
the layers whose global capacity top-14 opened::

   layer               M2      M3      M4      M5      M6
   top-12 shorts     4,071   1,376   1,438     195     240
   top-15 shorts     6,639   2,183   3,403     295     607
   top-12 eolKeepOut 11,670  2,668   2,789     239      72
   top-15 eolKeepOut 15,216  4,331   6,125     572     207

M4 and M6 carry 2.4 and 2.5 times top-12's shorts, against 1.6 times on M2 and M3: the global
router's full M4 and M6 capacity is more than the detailed router can use in the band. The band
also carries more cells than in top-12: the head scan's multiplexers, and the 997 buffers that the
slew repair on global routes put in at 35% under the limit (top-12: 20%). The wires of the ninth
iteration were 725,485 um long, with 1,065,504 vias.

Where the band is short of tracks
---------------------------------

top-15's tree-stage database was routed globally once more with top-12's adjustments (M4 and M6 at
5%) and allowed to end with overflow (``flow/analysis/grt_trial.tcl``, six threads). It repeated
top-13's 110 gcells over, 1 or 2 tracks each, all at x = 92.9 and 114.6 um across the band. Both
columns hold an M5 VDD and VSS strap pair of the core grid, whose via stacks down to the M2 rails
(74 a strap over the band) take M3 and M4 tracks: those gcells offer 18 to 28 horizontal tracks
where their neighbours offer more. The straps stand every 5.4 um along the band, and these two are
the ones where the most wires cross.

The layout viewer's estimate of routing demand on that database (``top-15-rudy.png``, made with
``flow/analysis/rudy_image.tcl`` at 1 um a pixel) shows where they cross: the west half of the
band, from the head-state arrays to the group table's column, is the hot part, and the east half is
cooler, while the cell density (not committed) is even along the band. The demand comes from wires
that run west to east through the band, not from cells packed in one place.

.. image:: top-15-rudy.png
