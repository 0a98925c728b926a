Top with isolated clock taps
============================

Run ``top-8`` rebuilt the top from top-7's placement (the same databases up to ``place``) on the flow
of commit cf1cc91, which hangs every clock tap of the top (the 57 clock gates, the four SRAMs and the
eight lanes) through an isolation buffer placed beside its tree net's driver. The isolation buffer
drives the wire to the tap's own buffer at the pins, so that a trunk net carries one more input pin
instead of a wire of up to 100 um (``runs/top-7.rst``). The lane's tree stage ran again for the
changed library file and wrote the same database (md5 58a62340...), so the lane and its views are
``top-7``'s.

Tree and global route
---------------------

::

   cts: clock arrival spread over 4613 registers u_elig_arb.*: 48.3 ps late, 28.6 ps early
   cts: lanes -11.5 to +15.9 ps against the top's mean register arrival (387.8 ps)
   cts: SRAM leads 29.4 to 51.9 ps (planned 40 ps)
   cts: setup WNS -114.0 ps, TNS -422.5 ps, 73179 cells, 14.4% SLVT
   cts: hold WNS 6.8 ps, TNS 0.0 ps
   global_route_before_repair: setup WNS -192.2 ps, TNS -114162.2 ps
   global_route_setup_repair: setup WNS -73.6 ps, TNS -7797.8 ps
   global_route: setup WNS -98.3 ps, TNS -10173.5 ps
   global_route: hold WNS 9.8 ps, TNS 0.0 ps
   Design area 42321 um^2 87% utilization.

The registers of the core clock now arrive between 380 and 440 ps after the tree (3,448, 2,830,
1,973, 964 and 674 registers in the 10 ps bins from 380 to 420 ps, 103 above), where top-7's had
clusters 30 ps apart up to 450 ps. The spread inside ``elig_arb`` fell from 72.2 to 48.3 ps, and
the worst setup before repair on global routes from -215.5 to -192.2 ps. The worst path after the
tree still launches late (429.4 ps against a capture at 359.2 ps): its launch branch passes
``clkbuf_2_3_0_core_clk_regs``, which drives 31 loads, most of them isolation buffers of the
clock-gate taps (49.3 ps for that stage, against 37.2 ps on the capture side).

The lane taps did not meet their 8 ps tolerance in six rounds (lanes 3 and 7 end 15 to 16 ps late,
lane 5 11.5 ps early): the first guess of a tap's delay is 45 ps and the wire behind the isolation
buffer is charged at 0.2 ps/um, and the search hopped between nets 100 ps apart before it settled on
its best. A copy of the global-route database read twice (placement estimates, then global-route estimates;
``flow/analysis/clock_compare.tcl``, not a stage of the flow) gave the ``elig_arb`` spread as 48.2 ps and 48.5 ps:
with the taps isolated, the tree's arrivals carry over to the global routes, where top-5 went from
57 to 94 ps and top-6 from 27 to 91 ps. The largest step left is in the clock-gate taps of
``u_cfg_regs``: the buffers below 25 of its gates read 26.6 to 32.7 ps later on global routes, which
moves their 1,280 registers. Of the slack, the placement-to-global-route step is now the data paths'
wires: TNS went from -422.5 ps after the tree to -114,162 ps on global routes before repair, with
the clock arrivals unchanged.

Detailed route
--------------

The router ran beside the end of top-7's and then alone, on twelve threads (24.0 GB peak), and
followed top-7's course almost count for count::

   top-8: 61971 27038 25869 7638 4373 2847 2354 1947 1580 1319 895 631 453 370 305 298
   top-7: 61219 27108 25872 7232 3933 2731 1998 1653 1314 1071 717 443 340 280 230 227

It was stopped after 16 iterations and 2 h 5 min, at 298 violations, with its iterations taking
11 to 16 minutes; no routed database was saved. The isolated taps add 69 cells to the tree and
change the clock nets, yet the two routes stall alike, so the cause lies in what the two builds
share and top-5 did not: the M5 straps at 2.7 um over the whole core (top-5: 5.4 um) and the
global-route stage's hold repair and second electrical repair. ``top-9`` takes the straps back to
5.4 um over the cells.
