First placement
===============

The first run through detailed placement (``make place``) used the working tree of 17:57, in
which ``elig_arb`` still had its first form: the eligibility of each queue was computed inside
the loop from the flag registers and the registered bank and multicast masks. The lanes still had
the 8-entry merge buffer. No commit names this tree exactly.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 101,929
   * - core (from 52% of cell and macro area)
     - 254.3 x 127.2 um
   * - cell area after repair
     - 18,398 um2, 57% of the core
   * - setup WNS / TNS at SS after global placement, before repair
     - -10,435 ps / -1,996,262 ps
   * - setup WNS / TNS at SS after repair and detailed placement
     - -65.2 ps / -329.9 ps

The large figures after global placement come from unbuffered nets such as the head-state write
mask (fanout 97, 7.6 ns of slew), which ``repair_design`` then buffers. After repair the worst
paths are the arbitration loop, from a bank mask register through the round robin of a class and
the class pick to the grant register:

::

   Startpoint: u_elig_arb.bank_open[1]_reg
   Endpoint: grant[4]_reg
     57.9 v u_elig_arb.bank_open[1]_reg/QN (SDFHx1_ASAP7_75t_L)
    273.2 v _119958_/Y (BUFx10_ASAP7_75t_SL)
    538.0 v _121381_/Y (AND4x2_ASAP7_75t_SL)
    881.5 v _123541_/Y (BUFx4f_ASAP7_75t_SL)
   1111.6 v grant[4]_reg/D (SDFHx1_ASAP7_75t_L)
                -65.2   slack (VIOLATED)

A bank mask reaches the 64 eligibility terms of its bank in every class, and 273 ps of the loop
went to buffering it. The loop was restructured in ``elig_arb`` (commit c5b27cb): the eligibility
of every queue is registered one cycle ahead, from the next flags and masks, and the grant just
registered is masked at the start of the loop from a small per-class index. The loop then starts
at local flops. The following placement (``place-2``) carries that change.

A second run (``place-1b``) from a clean clone of commit 89b529d, which has the restructured
loop, with the flow of commit 29211da (global placement as its own stage, ``scan_en`` and
``scan_mode`` buffered by repair), reached 108,016 cells at 58% utilization and a setup WNS of
-89.5 ps (TNS -1,945 ps, 158 endpoints). The worst endpoints had moved out of the loop:

.. list-table::
   :header-rows: 1

   * - unit
     - failing endpoints
     - worst slack ps
   * - ``fanout`` (token refill counter)
     - 19
     - -89
   * - ``elig_arb``
     - 98
     - -43
   * - update lanes
     - 23
     - -43
   * - ``grant_out``
     - 1
     - -23

A trial global route of that placement, outside the flow, found no overflow (M2 59%, M3 43%,
M4 45%, M5 12%, M6 31%, M7 1% of capacity, clock nets left out).

Not checked in this run: clock tree, hold, routing and congestion, which come with later stages.
