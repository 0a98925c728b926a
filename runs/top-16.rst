top-16: the top on lane-13's views with the slew repair on global routes at a fifth
===================================================================================

Run ``top-16`` built the top of RTL 4143cb5 with ``make mcs`` from synthesis on the flow of commit
8693022, against lane-13's views (whose timing arcs equal lane-11's; their Liberty area line
differs, so the top ran again from its floorplan). The flow differs from top-15's only in the
global-route stage's slew repair, back at 20% under the limit in place of 35%. Every stage up to
the tree gave top-15's figures::

   synth: 67557 cells, 15.9% SLVT
   place: setup WNS -27.9 ps, TNS -1173.7 ps, 70797 cells, 16.2% SLVT
   cts: clock arrival spread over 4619 registers u_elig_arb.*: 41.7 ps late, 27.5 ps early
   cts: setup WNS -14.1 ps, TNS -278.7 ps, 74276 cells, 15.6% SLVT
   cts: hold WNS 9.1 ps, TNS 0.0 ps

Global route
------------

::

   global_route_before_repair: setup WNS -220.4 ps, TNS -64542.1 ps
   [INFO RSZ-0038] Inserted 447 buffers in 229 nets.          (top-15: 997 in 483)
   global_route_setup_repair: setup WNS -92.6 ps, TNS -10362.3 ps   (top-15: -43.6 ps)
   [INFO RSZ-0038] Inserted 49 buffers in 37 nets.            (top-15: 89 in 65)
   global_route: setup WNS -99.5 ps, TNS -15758.8 ps          (top-15: -63.3 ps)
   global_route: hold WNS 10.0 ps, TNS 0.0 ps

The first route had no overflow at 42.09% of the resources, as in top-15. The setup repair (148
buffers, 383 cells resized, 141 hold buffers, bounded at 600 moves) ended 49 ps short of top-15's:
the buffers of the deeper slew repair had also sped up slow nets. Setup on global routes is
-99.5 ps, not nearly met.

Detailed route
--------------

The detailed route ran from global_route.odb on twelve threads and was stopped after its fifth
iteration, at 18:07, since it followed top-15's course and not top-12's:

.. list-table::
   :header-rows: 1

   * - iteration
     - top-12 (RTL before the head scan, M4 and M6 at 5%)
     - top-15 (slew repair at 35%)
     - top-16 (slew repair at 20%)
   * - 1
     - 42,206
     - 64,057
     - 59,863
   * - 2
     - 14,529
     - 33,774
     - 32,253
   * - 3
     - 13,083
     - 33,590
     - 32,333
   * - 4
     - 2,324
     - 15,860
     - 14,067
   * - 5
     - 1,234
     - 11,777
     - 10,503

The first iteration's shorts on M4 were 3,117 (top-15: 3,403; top-12: 1,438). Half the slew
buffers took about a tenth off the counts; the rest of the gap to top-12 lies with the head scan's
added wires and the global router's whole M4 and M6 capacity, in the band's west half where
``top-15-rudy.png`` shows the demand. The setup repair on global routes also ended 36 ps worse
than top-15's. The flow keeps the 20% slew margin, with the repair stage's electrical ECO behind
it; the top's route needs less demand in the band's west half, which no run has yet given.

Which logic lies in the west half
---------------------------------

``flow/analysis/register_columns.tcl`` on top-16's tree-stage database counts each top-level
module's registers in 40 um columns from the die's west edge::

   register_columns: module              flops     0    40    80   120   160   200   240   280
   register_columns: top                  2105   472    10    27    56   851   631    44    14
   register_columns: u_credit_intake       587     0     0     0     0   421   166     0     0
   register_columns: u_elig_arb           4619   331  1173  1090  1140   885     0     0     0
   register_columns: u_fanout             3174     7     1     0     1     0   985  1149  1031

(the small modules left out). The band's west half, where the routing demand is highest, is the
arbiter's: all 4,619 ``u_elig_arb`` registers lie west of x = 200 um, the head scan's multiplexers
among their logic, and ``u_fanout`` fills the east half. The arbiter's wiring per unit of band
length is what the west half cannot carry; the synthesized netlist is flat, so its combinational
cells carry no module name to count.

Where the detailed router is short of room
------------------------------------------

``flow/analysis/route_probe.tcl`` ran the detailed router's first two iterations again on top-16's
global_route.odb (the same 59,863 and 32,253 violations; its report lists 27,474 of the second
count) and counted the report's violations in 40 um columns from the west edge::

   route_probe: all    1953   3709  13815   3824   2135   1077    470    491
   route_probe: M2      802   1329   5239   1360    715    286    152    196
   route_probe: M3      618    845   2715    899    613    282    205    204
   route_probe: M4      362   1163   3888   1093    536    342     65     48

Half of them lie between x = 80 and 120 um, and within that column most lie across the band
(y = 60 to 100 um) at x = 85 to 95 and 105 to 120 um: the two M5 strap columns where the global
route at top-12's 5% adjustment overflowed (x = 92.9 and 114.6 um). With M4 and M6 at their whole
capacity the global router fills the tracks that those straps' via stacks to the rails take, and
the detailed router cannot use them. The next attempt therefore has a place to start: the via
stacks of the band's straps in that column, or the arbiter's wires that cross it.

The same global route without the straps in that column
-------------------------------------------------------

``flow/analysis/grt_trial.tcl`` with ``TRIAL_STRAP_GAP="85 56 120 101"`` routed top-16's tree-stage
database globally once more at top-12's adjustments (M4 and M6 at 5%), after taking out the 2,985
supply shapes that lie wholly in the band between x = 85 and 120 um (the M5 straps and every via
there, the M6 to M7 vias included). It ended with no overflow (top-13: 110 gcells over), at 44.3%
of the resources; the resources of M4 rose by 990 (of 561,666) and of M5 by 2,083. The strap columns'
via stacks, not the band's total capacity, were what the wires ran out of. The flow's power grid
(``flow/mcs/pdn.tcl``, commits fc08e08 and 88707ba) now leaves the M5 straps, their vias up to M6
and the stacks' M3 and M4 pads (3,876 shapes) out of that window and keeps the M6 to M7 vias;
top-17 runs it. The drop in the window, whose rails are fed
along themselves from straps 35 um apart, has not been judged yet.
