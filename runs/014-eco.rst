014 ECO on run 22: routing the repairs
======================================

The timing ECO (flow/eco.tcl, ``make eco``) repairs the routed chip on
sign-off's own extraction, legalizes the new and resized cells, and routes
again only the nets that changed. On run 21 it never got past global
route (runs/013). On run 22 it now passes global route, the detailed
router takes every guide, and with the antenna repair moved after
routing its first pass runs through; it has not been run to the end, so
there is still no ECO database. Run 22's final database and extraction
(build/signoff/r22_timing) were taken as they stood:

.. code-block:: sh

   make eco ECO_SOURCE=r22 ECO_SPEF_DIR=build/signoff/r22_timing/parasitics

ECO_SOURCE names the variant whose 6_final.odb, 1_2_yosys.v and
1_synth.sdc the ECO reads, and nothing is built before it. The session
runs with 4 threads (ECO_CORES), so that it repeats.

The repairs
-----------

The repairs are those of commit 8a6cafc and give the same figures in every
try on run 22. On sign-off's extraction, with both corners loaded and the
flow's constraints, the session reads setup -4.57 ns and hold -2.54 ns.
repair_design on the extraction sized 203 cells and added 99 buffers; on
the placement estimate a second pass sized 35 and added 44, setup repair
removed 15 buffers, added 5 and sized 43 cells, and hold repair found 16
endpoints and inserted nothing (RSZ-0064, -0.717 ns on link_rx's
beat_low_q[4]). The estimate then read +0.01 ns setup and -0.72 ns hold.
Legalization moved 302 cells, 85 of them over 100 um (up to 452 um, an
rx_fifo entry flop sized up to sdfrbpq_2), and 907 nets lost their wires.

Why global route overflowed
---------------------------

The script of commit 8a6cafc (try 0, 20 min 38 s) ended global route
with 4 overflowed gcells, and the router stopped::

   violation type: Horizontal congestion
           srcs: net:u_core/u_rx_fifo/net41763
           comment: capacity:0 usage:1 overflow:1
           bbox = (417.6000, 1353.6000) - (424.8000, 1360.8000) on Layer -
   ...
   [ERROR DRT-0352] Input route guides are congested.

On a routed database global route routes only the nets without wires
(159 nets in a test on the legalized database) and counts each kept wire
as an obstruction on its track over the whole gcell. Its resources fall
from the flow's 1,125,340 to 660,396 on Metal2 and from 1,403,721 to
853,457 on Metal3 (GRT-0053). In the 5 by 5 gcells around each failing
gcell nearly every track of Metal2 to Metal4 was counted as used, in rx_fifo
(x 418 to 432 um, under the VDD TopMetal1 stripe at x 418.68 um) and in
tx_fifo (x 2,254 to 2,268 um, where no stripe runs). Lower adjustments
cannot give room there, since the tracks are taken, not reserved. Other
nets' wires fill them. In a test on the legalized database (7 overflowed
gcells, without timing-driven routing), taking out the wires of the 801
nets crossing those windows let the same global route end without
overflow.

The failing nets were also led there by legalization. net41763, a new
net of the setup repair, runs from its driver at x 559 um to two rx_fifo
gates at x 438 um and to three cells that were sized up and then moved 47
to 134 um west by legalization (u_core/u_rx_fifo/place24734, place24755
and _2762_), so its route ran west through the full gcells.

Fix
---

The ECO now runs global route in rounds. After a round that overflows,
the wires of every signal net that crosses an overflowed gcell, widened
by two gcells a round, are taken out, and global route runs again with
those nets. Clock nets keep their wires. On run 22 the first round
overflowed the same 4 gcells, 501 crossing nets lost their wires, and the
second round ended without overflow. The detailed router then took every
guide (no DRT-0352), and the figures of the rounds were the same in two
runs.

DRT-1231
--------

The detailed router then stopped in its first pass, about 2 minutes in,
on pins without an access point::

   [ERROR DRT-1231] Pin u_core/u_copy2/u_queue/state_q\[32\]$_DFF_PN0_/SCD does not have access point
   [ERROR DRT-1231] Pin u_core/u_link_tx/wire40725/X does not have access point
   Error: eco.tcl, 434 DRT-1231

Both cells were resized by the repair (sdfrbpq_1 to sdfrbpq_2 in place,
and buf_8 to buf_16, moved 80 um). Two remedies were tried and are not in
the script:

.. list-table::
   :header-rows: 1

   * - try
     - change
     - result
   * - 2
     - after DRT-1231, take out the wires of the pins' nets and of every
       net crossing their gcell, route globally and in detail again, in the
       same session
     - 220 nets taken out, global route clean, then DRT-1231 on two other
       pins (copy 2's queue wire40745/X, clkbuf_leaf_676_clk_regs/X); the
       router's violation count carried over from the stopped run (65,104
       at 10% of the third pass)
   * - 4
     - before global route, take out every kept net with a Metal1 or Metal2
       shape over a new, moved or resized cell
     - 1,336 nets over 416 cells; global route overflowed 57 gcells in the
       first round (3,347 crossing nets taken out) and none in the second;
       DRT-1231 on the same two pins and on two more (decode_north2's
       u_low_vote/_428_/A2, copy 1's queue state_q[276]/SCD)

So the kept wires do not cause it. In a session of its own on the
legalized database, pin_access gives each of the four pins a preferred
access point, and so it does for all 1,015 signal pins of the new, moved
and resized cells. Two of the four cells (_428_ and state_q[276]) were
not changed at all. The router's own pin access runs after the antenna
repair on the global route, which inserted and legalized 30 diodes in
try 1 and 42 in try 4. Try 5 left that repair out (the antenna rounds
after detailed routing stay): the first pass ran through in 10 min 31 s
without DRT-1231 and ended with 18,097 violations (mostly shorts, 6,119
on Metal5 and 3,372 on Metal3), against 62,166 in the flow's own first
pass. The script now repairs antennas after detailed routing only. Try 5
ran this script from a copy outside the repository (it differs by one
log line). The next passes left 2,128 violations (6 min 27 s) and 1,831
(3 min 30 s), and the run was stopped in the fourth pass at the end of
the session, so whether the router converges is not known.

There is therefore no ECO database of run 22 yet, and the flow's final
report, GDS and sign-off were not run on one. The before-and-after table
has only the ECO's own estimate:

.. list-table::
   :header-rows: 1

   * - check
     - run 22 without ECO (sign-off)
     - ECO on run 22 (its estimate before routing)
   * - setup at slow
     - -2.50 ns, 74 endpoints
     - +0.01 ns (placement estimate, both corners)
   * - hold at slow; typ; fast
     - -0.62 ns; -0.70 ns; -0.69 ns
     - -0.72 ns (placement estimate, slow and fast)
   * - slew; capacitance at slow
     - 20 pins; 5 pins
     - not measured
   * - clock slew at typ
     - 1,283 ps on 130 pins
     - not measured
   * - global route
     - no overflow (flow)
     - 4 gcells overflowed, then none in round 2
   * - detailed route
     - no violation (flow)
     - DRT-1231 (tries 1 to 4); 18,097, 2,128 and 1,831 violations after
       the first three passes, then stopped (try 5)

Note that the estimate is not sign-off's. The session read -4.57 ns of
setup on sign-off's extraction (flow constraints, both corners loaded),
and setup repair, on the placement estimate, started from -1.17 ns, so it
saw much less than sign-off's miss.

Wall times with 4 threads, on a machine shared with other runs: the
repairs and legalization 4 to 5 minutes, pin access 6 to 7 minutes, each
global route round 2 to 4 minutes, the router's pin access another 6
minutes. Try 1 stopped after 30 min 27 s at 6.9 GB of memory, try 4
after 29 min 4 s at 7.1 GB. Try 3 was stopped after legalization, since
its first search for wires over the cells compared every net with every
cell in Tcl; try 4 bins the cells by 100 um.

What failed or was not checked
------------------------------

- Legalization keeps unchanged cells locked, and the spine around rx_fifo
  and tx_fifo has no free site near the resized cells, so the legalizer
  moves them far (85 cells over 100 um). Freeing the unchanged cells within
  10 or 25 um of each new or resized cell, tried on the repaired database
  outside the script, moved more cells further (135 and 142 cells over
  100 um). This undoes part of the repair and is not solved.
- The hold repair inserted nothing on the placement estimate.
- Whether the ECO repeats exactly was seen only up to global route (the
  same figures in tries 1, 2 and 5).
- No ECO database, so no final report, GDS or sign-off run.

ECO on run 27
-------------

Run 27 (runs/015) routed with the repairs after global route, so the ECO
had only a residue to take. It ran with the script of this record's
commits, merged at commit 4493bed, on run 27's final database and
sign-off's extraction of it, with 8 threads:

.. code-block:: sh

   make eco ECO_SOURCE=r27 ECO_SPEF_DIR=build/signoff/r27_timing/parasitics ECO_CORES=8

repair_design on the extraction sized 69 cells and added 61 buffers (196
slew, 11 fanout and 4 capacitance violations in the flow's view), and on
the placement estimate 18 and 28 more. Setup repair on 77 endpoints added
4 buffers and sized 20 cells, and hold repair added 3 buffers. Its estimate
then read +0.02 ns setup and +0.08 ns hold. Legalization freed 1,114
cells (the rest stayed locked) and moved one by up to 249 um, and the
copies stayed 20.2 um apart. 446 nets lost their wires. Global route
overflowed 2 gcells in its first round, took out 482 crossing nets and
had no overflow in the second. The detailed router went from 8,220
violations to none, the antenna repair after it found 8 nets, and one
more routing round left none. The whole target, with the flow's final
report and GDS, took 56 min; finishing the GDS 5 min more.

Sign-off's timing and layout groups on the ECO's database
(``-D stage=eco``, build/signoff/eco_timing):

.. list-table::
   :header-rows: 1

   * - check
     - run 27 without ECO
     - run 27 with ECO
   * - setup at slow, func and bist
     - -0.275 ns, 36 endpoints, TNS -3.76 ns
     - -0.206 ns, 9 endpoints, TNS -0.92 ns (copy 2's scheduler into copy
       0's south decoder)
   * - recovery at slow
     - passes
     - -0.009 ns on 4 endpoints (core reset synchronizer 0 into rx_fifo's
       read pointer)
   * - hold
     - passes everywhere
     - -0.047 ns in shift at slow on 1 endpoint (SPI_MOSI into the SPI
       shift register); passes elsewhere
   * - slew
     - 9 pins at slow
     - 4 pins at slow and 2 at typ and fast (bank 1's A_DIN[45], 0.83 ns
       against 0.60 at slow, worse than before)
   * - capacitance
     - 2 pins
     - 1 pin (bank 1's A_DOUT[43], 70 fF)
   * - clock slew at typ
     - 204 ps on 2 pins
     - 205 ps on the same 2 pins
   * - detours
     - 26 nets over twice their box
     - 28 nets
   * - placement, antenna, grid, parasitics, corners, macros, sdc,
       constrained, exceptions
     - pass
     - pass

So the ECO now routes as a make stage, and it took most of the setup
residue, but it also made one recovery path, one shift hold path and
bank 1's A_DIN[45] worse. Its repairs work on the placement estimate
after the first repair_design, so they see neither the routed slew at
the macro pins nor the recovery and shift paths that legalization and
rerouting moved. Its drc, lvs and the other groups have not run on it.
