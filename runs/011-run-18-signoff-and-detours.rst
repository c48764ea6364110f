011 Run 18 routed, its sign-off, and the detours of its global route
======================================================================

Run 18 (RTL of commit f5b3275, runs/010) had reached detailed routing
when the last session ended. This session routed it from its global-route
database, ran sign-off's groups on the flow's own final database
(``-D stage=base``), ran the ECO on it, and found why the timing estimate
at global route (runs/010: -1.99 ns) was far from sign-off (-5.73 ns).

Routing
-------

Detailed routing restarted from run 18's 5_1_grt.odb with 12 threads
(the Makefile now pins ROUTE_CORES = 12 for routing and the stages after
it). Its first pass left 74,590 violations, against 56,973 in the
8-thread run of the last session, so the router's passes depend on the
thread count; the main run again reached no violation after 15 passes,
and its antenna check again found 75 violations, repaired with 91 diodes.
Three antenna rounds followed (91, 7 and 2 diodes), each ending with no
routing violation; the route stage took 2 h 14 min in all. Two nets still
break the antenna rule after the third round. The flow allows five
rounds (MAX_REPAIR_ANTENNAS_ITER_DRT), but its loop ended after the third;
why it did not start a fourth was not looked into. The two nets:

.. list-table::
   :header-rows: 1

   * - net
     - pin
     - ratio (at most 200)
   * - u_core/u_rx_fifo/net33785
     - place33773/A (a buf_1 on rx_fifo's head select)
     - 251.5 on Metal3
   * - clknet_4_13_0_u_core/u_rx_fifo/entry_clk[0]
     - clkload953/A (a buf_2 load of the tree)
     - 218.7 on Metal3

Sign-off on the flow's final database
-------------------------------------

Sign-off's groups ran on run 18's 6_final.odb and its GDS with seal ring
and fill (build/signoff/pre_eco for timing, r18_layout, r18_lvs, r18_drc;
``-D stage=base``). Timing:

.. list-table::
   :header-rows: 1

   * - check
     - run 18, sign-off
     - worst path
   * - setup, slow, func and bist
     - -5.73 ns, 612 of 14,360 endpoints (TNS -558 ns)
     - copy 1's south decoder to copy 2's south decoder
   * - recovery, slow
     - -3.38 ns, 643 of 5,231 endpoints
     - core reset synchronizer of copy 2 to copy 2's south decoder
   * - removal, typ and fast
     - -0.17 ns and -0.30 ns
     - core reset synchronizer 0 to north decoder 0
   * - hold, slow, typ, fast (func)
     - -3.98, -2.63, -1.80 ns
     - RX_DATA[10] into link_rx's beat_low_q[10]
   * - hold, shift
     - -2.45 ns at slow, -0.82 ns at fast
     - the same input; at fast a scan path in north decoder 1
   * - clock slew at typ
     - 1,883 ps on 163 of 6,816 clock pins (at most 150)
     - rx_fifo entry 5's gated clock
   * - port skew, RX_CLK
     - 1.94 ns at slow (at most 0.5), 14 of 50 port registers
     - link_rx beat_low_q[10] at 5.79 ns against a mean of 3.85
   * - slew, capacitance, fanout at slow
     - 179 pins, 50 pins, 1 pin
     - bank 1's A_BIST_ADDR[3] 4.77 ns; a buf_2 driving 1,028 fF; the SPI
       tree's root (16)

The worst unit pairs at slow in func (sign-off's path list,
timing/func/slow_1p08V_125C/sta.tsv):

.. list-table::
   :header-rows: 1

   * - check, from, to
     - endpoints
     - worst
   * - setup, copy 1's south decoder to copy 2's
     - 22
     - -5.73 ns
   * - setup, copy 2's south decoder to tx_fifo
     - 24
     - -5.02 ns
   * - setup, tx_fifo to itself
     - 10
     - -4.66 ns
   * - setup, copy 2's south decoder to csr
     - 4
     - -4.55 ns
   * - recovery, core reset synchronizers to copy 2's south decoder
     - 68
     - -3.38 ns
   * - setup, copy 0's queue to copy 1's scheduler
     - 15
     - -3.11 ns
   * - setup, rx_fifo to itself (the head select)
     - 49
     - -2.85 ns
   * - setup, copy 2's south decoder to the schedulers of copies 1 and 0
     - 139 and 119
     - -2.21 and -1.49 ns
   * - setup, bist_ctrl to banks 1 and 2
     - 5 and 22
     - -1.67 and -1.32 ns

parasitics, corners, sdc, constrained and exceptions pass; placement,
macros, grid, power (114.0 mW) and ir pass; antenna fails on the two nets
above; routing passes every item but the top layer (the ``tool:`` row).

Why the estimate missed
-----------------------

The estimate of runs/010 timed run 18's global-route database on the
placement estimate (1.2 R, 1.25 C). It read 0.12 pF on bank 1's BIST
address buffer, where sign-off extracted 1.03 pF from the routed net. That
net joins two cells 539 um apart and is routed over 4,213 um. A report of
every net's routed length against its pins' box on the final DEF
(scripts/route_detours.py, new) shows that run 18's global route met its
overflow by detours:

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - run 18
   * - signal nets routed
     - 88,064
     - 93,947
   * - pins' boxes (half-perimeter)
     - 7.51 m
     - 8.43 m
   * - routed length
     - 7.67 m
     - 9.14 m
   * - nets over 2 times their box and 300 um longer
     - 11 (10.7 mm beyond their boxes)
     - 233 (317 mm)
   * - nets over 3 times their box and 500 um longer
     - 0
     - 42 (105 mm)
   * - longest detour
     - 2.52 mm for 1.33 mm
     - 4.21 mm for 0.54 mm

Among the longest are tree nets: an RX_CLK branch to link_rx (3.90 mm for
0.73 mm), which makes the receive inputs' hold and the RX_CLK port skew,
rx_fifo's entry clocks (4.08 mm for 1.00 mm), which make the clock slew,
and reset and BIST broadcast nets, which make the recovery and electrical
misses. The flow's own report at global route, which times on the global
route's parasitics (reports/.../5_global_route.rpt), had read -4.76 ns
(run 17: -3.51 ns); the estimate of runs/010 should have been judged
against it.

The congestion map of the final report shows the south spine's band of
copies red from the west edge to the east edge. Run 18's placement is
longer than run 17's everywhere, not only in the FIFOs:

.. list-table::
   :header-rows: 1

   * - nets of
     - pins' boxes, run 17
     - run 18
   * - u_core (top-level nets between units)
     - 2.21 m
     - 2.48 m
   * - copies 0, 1, 2
     - 1.04, 0.97, 0.99 m
     - 1.12, 1.03, 1.10 m
   * - rx_fifo and tx_fifo (with the head registers)
     - 0.28 and 0.23 m
     - 0.42 and 0.31 m
   * - clock nets
     - 0.34 m
     - 0.36 m

Global placement of run 18 inflated the cells by 38% for routability and
timing (run 17: 25%) and ended with a legalized HPWL of 6.81 m (run 17:
6.37 m). Which change drives that (the scaled wire estimate in the timing
mode of global placement, the FIFO heads, or the scan enable constraint)
has not been separated.

ECO
---

flow/eco.tcl first looked for the tree stage's bank-clock buffers by a
bare name, so it inserted a second buf_16 behind each bank clock gate;
those had been recorded as unchanged cells before, were locked, and
legalization stopped (DPL-0033). It now finds them by pattern and records
the cells before any change. It also repairs slew and capacitance once on
sign-off's extraction before the repairs on the placement estimate, so
that the detoured nets are buffered by what they are.

The ECO's run on run 18 got as far as detailed routing: it had repaired
slew and capacitance on sign-off's extraction (1,494 slew violations found,
954 cells resized, 390 buffers inserted), then on the placement estimate
(113 buffers), repaired setup and hold (19 hold buffers; -0.66 ns left on
link_rx's receive inputs in its estimate), sized up 18 transmit buffers,
legalized (closest copies 22.7 um) and rerouted 3,801 nets globally, which
ended with congestion (GRT-0115). The session ended during its detailed
routing, and the machine was replaced before the next one: the build
folder, with run 18's databases, its GDS and the ECO's partial result, was
lost, and so were sign-off's drc and lvs runs and the own checks that had
started on run 18's GDS and final database. Run 18 therefore has no ECO
result, no DRC or LVS verdict and no own checks on the routed chip; the
figures above are all it left.

What is next
------------

- Run 19 has to remove the detours rather than buffer them: find why run
  18's placement is 7% longer than run 17's and its routability inflation
  38%, relieve the south spine, and judge the result at global route by
  the flow's own report on global-route parasitics and by the detour
  count, before detailed routing.
- The ECO cannot repair a net's route length; it can only buffer it.
