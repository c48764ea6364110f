012 Run 19: placement on the kit's wire values
==============================================

The machine was replaced between sessions, and run 18's build folder went
with it (runs/011), so run 19 starts from synthesis. It is the RTL of
commit f5b3275, as run 18, with the flow of commit ceaf5a2.

Run 18's global route met its overflow by detours, and its placement was
longer than run 17's. Before routing anything, three placements of the
same synthesis and floorplan ran side by side (4 threads each), and the
two that got through the tree were taken to global route:

.. list-table::
   :header-rows: 1

   * - variant
     - scaled (r19a)
     - kit values (run 19)
     - wire-length driven (gwl)
   * - global placement
     - timing driven, wire estimate at 1.2 R and 1.25 C
     - timing driven, the kit's wire values
     - not timing driven
   * - routability inflation
     - 27.4%
     - 28.7%
     - 20.6%
   * - legalized HPWL after the repairs
     - 6.79 m
     - 6.66 m
     - 6.54 m
   * - placement repair
     - 2 endpoints under zero, +0.08 ns left
     - 1 endpoint, -0.005 ns left
     - 16,392 buffers (+11% area), -0.92 ns left
   * - tree
     - hold -1.66 ns left on link_rx
     - hold -0.57 ns left on link_rx
     - legalization failed (DPL-0036)
   * - global route
     - still iterating at the 23rd overflow iteration after 16 minutes;
       stopped
     - no overflow after 13 iterations, 2 min 14 s; 9.75 m on 91,091 nets

The scaled wire estimate makes timing-driven placement weigh more nets as
critical, and the placement it gives is 2% longer and harder to route. It
stays in the repairs after placement and after the tree, where it was
meant to be (runs/010). The wire-length driven placement is shortest but
leaves the repairs so much to buffer that the tree's legalization fails.

Run 19 at global route
----------------------

Detours of the global route, from the guides of 5_1_grt.odb (each guide's
long side less its short side, against the pins' box):

.. list-table::
   :header-rows: 1

   * - figure
     - run 19, guides
   * - nets
     - 91,091
   * - pins' boxes
     - 7.54 m
   * - guides
     - 8.20 m
   * - over 2 times the box and 300 um longer
     - 41 (38.8 mm beyond)
   * - over 3 times the box and 500 um longer
     - 0
   * - longest
     - 2.50 mm for 1.08 mm (a net of u_core)

A timing session in the way sign-off times one corner, on the global
route's parasitics (an estimate, not sign-off), read at slow in func
-1.62 ns and TNS -27.2 ns on 50 endpoints, and at fast in func a hold
slack of -0.26 ns on 27 endpoints:

.. list-table::
   :header-rows: 1

   * - check, from, to
     - endpoints
     - worst
   * - setup, bist_ctrl to bank 2 (A_BIST_DIN)
     - 30
     - -1.62 ns
   * - setup, copy 2's south decoder to csr
     - 1
     - -1.16 ns
   * - setup, rx_fifo to itself (head select)
     - 3
     - -0.69 ns
   * - setup, bist_ctrl to banks 3 and 1
     - 8 and 8
     - -0.24 and -0.20 ns
   * - hold at slow, RX_DATA to link_rx
     - 1
     - -0.12 ns
   * - hold at fast, rx_fifo's head to the queue copies
     - 27
     - -0.26 ns

The flow's own report at global route (two corners in one session) read
-3.80 ns, all of it the core reset synchronizers' recovery paths through
a chain of placement buffers into copy 0's queue, which the single-corner
session does not show under zero.

Routing
-------

Detailed routing (12 threads) left 62,589 violations after its first
pass (run 18: 74,590) and none after the 13th, and three antenna rounds
followed (109, 4 and 2 diodes) with no violation left: 1 h 42 min for the
stage, against 2 h 14 min for run 18's. scripts/route_detours.py on the
final DEF:

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - run 18
     - run 19
   * - signal nets routed
     - 88,064
     - 93,947
     - 91,091
   * - pins' boxes
     - 7.51 m
     - 8.43 m
     - 8.10 m
   * - routed length
     - 7.67 m
     - 9.14 m
     - 8.40 m
   * - over 2 times the box and 300 um longer
     - 11
     - 233
     - 23 (21.9 mm beyond)
   * - over 3 times the box and 500 um longer
     - 0
     - 42
     - 0

Sign-off on the flow's final database
-------------------------------------

Sign-off's groups ran on run 19's 6_final.odb with ``-D stage=base``
(build/signoff/r19_timing, r19_layout). parasitics, corners, sdc,
constrained and exceptions pass; placement, macros, grid, power
(109.9 mW) and ir pass, and antenna passes (run 18 failed on two nets).
routing passes every item but the top layer (the ``tool:`` row, 48 ports
as in run 18). lvs passes all 22 items on the GDS with seal ring and fill
(2,107 s, r19_lvs), and the logic group (size with 75,071 cells,
structure, equiv, rtl, crossings) passes (r19_logic).

.. list-table::
   :header-rows: 1

   * - check
     - run 18
     - run 19
   * - setup, slow, func and bist
     - -5.73 ns, 612 endpoints, TNS -558 ns
     - -4.12 ns, 242 of 14,358 endpoints, TNS -147 ns
   * - recovery, slow
     - -3.38 ns, 643 endpoints
     - -0.50 ns, 19 endpoints
   * - hold, func, slow, typ, fast
     - -3.98, -2.63, -1.80 ns
     - -0.58 ns (20 endpoints), -0.11 ns, passes
   * - hold, shift, slow, typ, fast
     - -2.45 ns at slow, -0.82 ns at fast
     - -0.24, -0.01, -0.14 ns
   * - clock slew at typ (at most 150 ps)
     - 1,883 ps on 163 pins
     - 540 ps on 9 pins (a lockup latch's GATE_N)
   * - port skew
     - RX_CLK 1.94 ns, CLK in shift 1.82 ns
     - passes
   * - slew, capacitance, fanout at slow
     - 179, 50 and 1 pins
     - 120 pins (bank 2's A_BIST_DIN[31], 2.74 ns), 25 pins (bank 2's
       A_DOUT[28], 159 fF against 64), no fanout miss

The setup endpoints under zero by unit pair, at slow in func (sign-off's
sta.tsv):

.. list-table::
   :header-rows: 1

   * - from, to
     - endpoints
     - worst
   * - rx_fifo to itself (read pointer to the head register)
     - 55
     - -4.12 ns
   * - copy 2's south decoder to csr
     - 2
     - -3.37 ns
   * - bist_ctrl to bank 2
     - 30
     - -3.17 ns
   * - tx_fifo to itself
     - 3
     - -1.52 ns
   * - copy 2's queue to rx_fifo
     - 12
     - -1.41 ns
   * - copy 2's south decoder to tx_fifo
     - 8
     - -1.09 ns
   * - scheduler and queue copies to each other
     - about 130
     - -0.79 ns

The rx_fifo path is a sizing problem. The read pointer's voter drives the
head select through a string of placement buffers, of which a buf_2 and
two buf_1 drive 200 to 290 fF each (1.3 to 1.6 ns of slew), and a nor2_1
in the mux drives 203 fF. rx_fifo's cells lie wherever the single logic
found room (from x = 363 to 2,337 um), so the select reaches far. The
timing estimate at global route read -0.69 ns there, so the routed wires
added about 3.4 ns, on nets that the global route had not detoured. The
flow left these cells small because its last repair ran on the placement
estimate before the tree.

Own checks on the routed chip (``make own-final`` with build/signoff/r19_own):
TopMetal2 passes; IR drop is 0.63% on VDD and on VSS and current density
at most 50.9% of the kit's limit, but three VSS and two VDD feed points
again have no node within 1 um in sign-off's current files; SRAM paths
miss (read capture +0.055 ns in func and bist, BIST write data -3.37 ns
and BIST address +0.22 ns, against 0.5); the floorplan check finds one
pair of copies 16.3 um apart, tx_fifo's read-side reset synchronizer
(g_reset[1] and g_reset[2], stage 2), which global route's antenna repair
moved while legalizing its diodes (the spread before global route had left
20.5 um); and the signal-layer check finds VDD and VSS under NETS in the
DEF, through the supply pins of one buf_4 that a repair had resized after
global_connect. The last two are fixed in the flow (commits 7528e7e,
6256f15) for the next run.

The netlist simulations on run 19's final netlist (build/sim19) pass: no
control output unknown over 1,324 cycles after reset, BIST of all eight
macros in 5,133 cycles, read latency at most 7 cycles over 152 reads, 16
scan chains of 418 or 419 flip-flops (120 lockup latches) that shift at
25 MHz, and the six damaged-netlist cases fail as they should. The five
upset runs pass on the RTL.

ECO
---

The ECO (flow/eco.tcl, 5 threads) ran twice on run 19's final database
with sign-off's extraction (build/signoff/r19_timing/parasitics). Its
repairs went as planned: on the extraction it found 1,174 slew, 37
capacitance and 17 fanout violations and resized 708 cells and inserted
403 buffers; on the placement estimate 129 more resized and 213 buffers;
setup then read +0.15 ns in its own estimate (74 cells upsized), and hold
-0.40 ns after 6 hold buffers (link_rx's valid register). Legalization of
the 2,002 new and changed cells moved them 0.9 um on average and up to
516 um, and 3,440 nets were routed again. Global route then ended with
congestion (GRT-0115), and detailed routing stopped at once because its
guides were congested (DRT-0352), so there is no ECO database:

.. list-table::
   :header-rows: 1

   * - try
     - overflowed gcells
     - where
   * - 1, as committed in ceaf5a2
     - 370 (88 with no capacity)
     - x 400 to 1,200 um, y 1,000 to 1,400 um: the top of the south spine
       under bank 2
   * - 2, with pin_access before global route, as the flow has it
     - 384 (64 with no capacity)
     - the same; the most overflowed nets are buffers that the ECO added
       in rx_fifo

The flow's own global route of the same placement had no overflow, so the
overflow points to the ECO's buffering in rx_fifo's crowded area rather
than to the router's settings; that was not tested further. Both tries also reported the single-logic copies 16.3 um apart,
the same pair as in the flow's database.

Run 20 to global route
----------------------

Run 20 is the RTL of commit 5b7cc52 (the BIST pin stage at each bank)
with the flow of commit 1e6dd05 (copies locked and supply pins marked
special before global route), taken to global route only (variant r20,
4 threads to the tree, 6 for global route). Starting utilization 46.9%,
legalized HPWL 6.70 m, 16 scan chains of 422 or 423 flip-flops with 119
lockup latches, the banks' clocks 0.67 to 0.78 ns ahead of the leaves,
closest copies 20.2 um, and 438 copies locked before global route.
Global route ended with no overflow after 15 iterations (9.57 m on 91,241
nets; 52 guides over twice their box and 300 um longer).

The same single-corner session on the global route's parasitics (an
estimate, not sign-off) read -1.09 ns of setup at slow (TNS -9.1 ns, run
19: -1.62 ns and -27.2 ns) and hold of -0.70 ns at slow and -0.84 ns at
fast, inside rx_fifo. The broadcast from bist_ctrl no longer misses; the
worst paths are now from each bank's own bist_data register to its 80
A_BIST_DIN pins (-1.09 ns in bank 2 on 7 endpoints, -0.47 ns in bank 1),
one flop driving pins along the 785 um width of the data macro against a
macro clock that leads by about 0.7 ns. That register wants a copy for
each group of pins (kept from merging in synthesis), which is an RTL
change for the next session.

Run 21 to global route
----------------------

Commit 373223d gives each bank five bist_data registers, one for each 16
pins of A_BIST_DIN, in (* keep *) blocks; synthesis keeps all 20. Run 21
(that RTL, the same flow as run 20) to global route: legalized HPWL
6.67 m, 127 lockup latches, the banks' clocks 0.69 to 0.72 ns ahead,
closest copies 20.6 um, and no overflow after 15 iterations (9.62 m).
The single-corner estimate on global-route parasitics:

.. list-table::
   :header-rows: 1

   * - estimate at global route
     - run 19
     - run 20
     - run 21
   * - setup, slow, func
     - -1.62 ns, TNS -27.2 ns
     - -1.09 ns, TNS -9.1 ns
     - -0.11 ns, TNS -0.1 ns (3 endpoints in rx_fifo)
   * - hold, slow
     - -0.12 ns
     - -0.70 ns
     - -0.58 ns (RX_DATA into link_rx)
   * - hold, fast
     - -0.26 ns
     - -0.84 ns
     - -0.60 ns (rx_fifo and the queue copies)

No path through the BIST port is under zero in that estimate. Run 19 showed
that the routed chip can read several nanoseconds worse than this estimate
(rx_fifo's head select), so run 21 has to be routed and signed off before
the RTL is frozen.

What is next
------------

- Run 21 (RTL of commit 373223d) is to be routed and signed off; its
  global route shows no BIST path under zero.
- The core reset synchronizers reach each copy through strings of
  placement buffers (7.3 ns from the synchronizer to the last queue
  register at global route). A buffer tree in their place would take
  the recovery misses away.
- rx_fifo's head select and copy 2's decoder paths into csr and tx_fifo
  need upsizing on the extracted wires. The ECO sized them (+0.15 ns in
  its estimate) but could not route its changes, so either the ECO must
  add fewer buffers in rx_fifo's area, or the flow must size those cells
  before routing, for example with a repair on global-route parasitics.
