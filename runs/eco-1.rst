Revision B's ECO on revision A's lane and top
=============================================

Run ``eco-1`` applied revision B to revision A's layout with ``flow/lane/revision_b.tcl`` and
``flow/mcs/revision_b.tcl`` on two threads. The lane part ran on the routed lane of the lane run
that stitched at 07:54 and routed at 08:07 (0 DRC violations). The top's detailed route was not
finished, so the top part ran as trials (``ECO_TRIAL=1``) on the top's tree of 09:26 and on its
global route of 09:42, both against the views of the changed lane.

::

   FLOW_THREADS=2 make lane-eco LANE_ECO_SOURCE=<revision A's lane>/route.odb
   ECO_TRIAL=1 FLOW_THREADS=2 FLOW_LEVEL=mcs_eco ECO_SOURCE_DB=<revision A's top>/global_route.odb \
     openroad -no_init -no_splash -exit flow/mcs/revision_b.tcl

Changes
-------

The lane's credit test kept its AO21, buffer and inverter. Its zero test of ``balance[22:0]`` was
split into the low byte and the high bits: the AND5 and AND4 that test eight of the high bits
stayed, and the four AND gates that mixed both sides went. The new cells sit in the floorplan's ECO whitespace, which is about
15 um north of the AO21. At the top the new flop stands beside ``grant_enable_reg`` and takes the
global control write from its decode terms. Its inverter drives the eight ``spare_in`` pins in place
of the eight tie cells.

.. list-table::
   :header-rows: 1

   * - level
     - added
     - removed
     - moved or resized
     - flops added
     - counted
   * - lane
     - 8: ``full_cell_credit_reg``, AND5, AND4, AND5, AND3, two NAND2, one hold buffer
     - 4 AND gates
     - 0
     - 1
     - 12 x 8 = 96
   * - top
     - 7: ``full_cell_credit_reg``, AND2, NAND2, OA211, inverter, two buffers on the bit's net
     - 8 tie cells
     - 0
     - 1
     - 15
   * - total
     -
     -
     -
     - 9 of 9
     - 111 of 300

The count is that of ``tests/eco_count/eco_count.tcl`` from revision A's routed lane to the
changed lane's final database, and from the top's tree to the top's trial.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - lane
     - top, on its global route
   * - synthesis of the patched RTL
     - 28 s
     - 3 min 26 s
   * - opening, extraction of revision A in a second session, timing
     - 32 s
     - 71 s (global-route parasitics)
   * - tracing and edits
     - under 1 s
     - under 1 s
   * - legalization of the new cells
     - under 1 s
     - 2 s
   * - repair of the ECO's own cells and nets
     - 7 s, one hold buffer
     - 80 s, two buffers and one resize on the bit's net
   * - incremental global route
     - 1 s, 19 nets without wires
     - 4 s
   * - detailed route
     - 594 s, 79, 5, 5 and 0 violations in four iterations
     - not run
   * - extraction and timing after
     - 18 s
     - 31 s
   * - final stage (fill, DEF, GDS) and the four views
     - about 40 s and 40 s
     - not run

Timing
------

On extracted parasitics at SS the lane's setup read -45.9 ps (TNS -409.8 ps) before and -46.1 ps
(TNS -413.1 ps) after, on the same ``credit_staged_select`` to ``u_credit_pending.write_data``
paths, and hold -4.4 ps on one endpoint before and after. Those misses belong to revision A's route.
The ECO's own endpoints:

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup ps
     - hold ps
   * - lane ``flag_return[9]_reg/D``
     - +715.7
     - +113.4
   * - lane ``full_cell_credit_reg/D``
     - +555.9
     - +17.4
   * - lane ``u_credit_pending.credit_flag[2]_reg/SI``
     - +982.9
     - +17.2
   * - top ``full_cell_credit_reg/D`` (global routes)
     - +368.7
     - +88.5
   * - top ``spare_in`` of the eight lanes (global routes)
     - +636.3 at least
     - +63.4 at least

The top's trial on its global route read setup -102.8 ps (TNS -8,778 ps) and hold -89.7 ps both
before and after the ECO.

Checks
------

- ``tests/eco_logic/run.sh``: on the lane, the new flop's input and the 65 registers behind it agree
  with the netlist of the patched RTL (``flag_return[9]_reg`` over all 2^25 inputs, the
  ``credit_pending`` flags on 2^20 random ones); revision A's lane fails at a balance of 255 with the
  bit set. On the top's trial, the new flop's input and ``grant_enable_reg``'s (all 2^18 inputs) and
  the eight ``spare_in`` pins agree; revision A's top fails.
- ``tests/scan_shift/run.sh`` with the changed lane's final database in revision A's stitched top,
  and again with the top's trial: every chain shifts with 0 wrong bits, the lane's segment at 2644
  flops and the top's chain 4 one flop longer, and the three bad cases fail.
- ``tests/run_cases.sh eco_count``: all twelve bad cases fail as they must.

Extraction and the detailed router
----------------------------------

The first lane run extracted revision A's database in the ECO's own session. Its detailed route
then reported 317,991 violations at 30% of the first iteration and 812,708 at its end, and stopped
with ``checkConnectivity break``. The router on the same database without the edits and without
extraction found none, and the same edits with the SPEF written by a second session routed to 0
violations. The ECO now extracts a database that is still to be routed in a session of its own,
and writes its result before extracting it. ``flow/mcs/eco.tcl`` still extracts in its own session
before its detailed route.

Open
----

- The top part on a detail-routed top: the detailed route, extraction, final stage and GDS of the
  top's ECO have not run.
- Sign-off of both levels of revision B (``equiv`` with the patched netlists, ``frozen``).
- Revision A's own setup and hold misses, which the ECO leaves as they are.
