Placement with the pending credit sums
======================================

Run ``place-2`` took RTL commit 9181907 (per-word pending credit sums in every lane) through the
flow of commit 29211da: 160,336 synthesized cells, 29,526 flops swapped for scan flops, a core of
308.6 x 154.4 um at 52% starting utilization, and 167,100 cells after repair and detailed
placement.

::

   place: setup WNS -961.7 ps, TNS -1708568.5 ps, 167100 cells, 16.7% SLVT
   final | 11 | 5141 | 589 | 10 | 156 | +0.5% | -965.869 | -152719.1 | -1731011.2 | 8271 | ...

Two causes stand out in the worst paths.

The worst path starts at one register in lane 0 and ends in lane 6:

::

   Startpoint: g_lane[0].u_lane.credit_staged_word[1]_reg
   Endpoint: g_lane[6].u_lane.u_credit_pending.write_amount[8]_reg
     58.0 v g_lane[0].u_lane.credit_staged_word[1]_reg/QN (SDFHx1_ASAP7_75t_L)
   1564.6 v _172495_/Y (BUFx4f_ASAP7_75t_SL)
   2003.2 ^ g_lane[6].u_lane.u_credit_pending.write_amount[8]_reg/D
                -961.7   slack (VIOLATED)

Every lane registers the credit word that the credit intake broadcasts, so the eight registers
hold equal values, and flat synthesis merged them into lane 0's. That one register then selects
the 64-way pending-sum multiplexers of all eight lanes, across the whole die, through 1.5 ns of
buffers. The fix is to keep one copy per lane (a keep attribute in synthesis, or distinct
registered inputs), so that each lane's select tree stays in its own channel.

The next group of paths runs from the ``core_rst_n`` port through the scan-mode bypass of the
reset synchronizer into the synchronous reset of every flop (-543.5 ps against the 1,111 ps
bound). The flow leaves ``scan_mode`` free during placement so that repair buffers it, and the
bypass then forms a path that the ``func`` mode's case analysis removes at sign-off. The flow's
placement constraints should hold ``scan_mode`` at 0 and leave only ``scan_en`` free.

.. list-table::
   :header-rows: 1

   * - figure
     - place-1b (merge buffer)
     - place-2 (pending sums)
   * - synthesized cells
     - 105,356
     - 160,336
   * - cells after placement
     - 108,016
     - 167,100
   * - core
     - 256.8 x 128.5 um
     - 308.6 x 154.4 um
   * - setup WNS at SS
     - -89.5 ps
     - -961.7 ps
   * - setup TNS at SS
     - -1,945 ps
     - -1,708,569 ps

Not done in this run: the two fixes above, and any stage after detailed placement.
