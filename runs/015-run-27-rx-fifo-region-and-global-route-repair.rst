015 Run 27: rx_fifo in a region of its own, and repairs after global route
==========================================================================

Run 22's misses gathered in rx_fifo (runs/013): its head select missed
setup by 2.50 ns and its entries missed hold by up to 0.70 ns, with
1,283 ps of clock slew on their gated clocks. Its 5,000 cells lay over
1,200 um of the south spine's top (x 399 to 1,621 um at the 10th and 90th
percentile on run 22's placement). The worst path shows the other half of
the cause. Repair after placement had left buffers of drive 1 and 2 on
wires that came out much longer once routed, and the flow had no repair
after global routing (SKIP_INCREMENTAL_REPAIR):

.. code-block:: text

     6  171.8564    0.8892    0.8458    9.6388 v u_core/u_rx_fifo/place24733/X (sg13g2_buf_1)
     1   96.1126    1.2935    1.4812   11.1200 ^ u_core/u_rx_fifo/_3268_/Y (sg13g2_nor2_1)
                                       -2.4974   slack (VIOLATED)

Changes
-------

All variants start from run 21's synthesis (RTL of commit 373223d), with
4 threads to the tree and global route and 12 for routing.

- rx_fifo gets an exclusive region (``single_rx_fifo``) at the band
  density of 0.5, east of the rowless channel beside rows B and C, above
  the queue bands and below the blocked square: (1,713.60, 1,379.70) to
  (2,250.24, 1,689.66) um in run 27 (commits 61bceb7, a2257bd).
- Global route repairs on its own parasitics with the slow corner alone
  (``make grt`` passes CORNERS=slow), and ``flow/global_route_hold.tcl``
  then repairs hold at fast in a session with both corners and the
  transmit outputs left out (commit 6194c47).
- Buffers from a repair join the region they stand in before each
  legalization (``join_regions``), at the tree and at global route.
- The flow's constraints derate the SRAMs' cell delays by another 6.2%,
  so that the read capture is repaired to about 0.6 ns.
- The receive inputs into the chains' SCD pins are bounded at two core
  periods in func and bist (commit 15e4a9c). A false path there first
  failed sign-off's ``constrained`` (a crossing must keep a bound), seen
  in CI's early run.
- The copies' spreading keeps a cell in its own region and moves the
  centre along its row when no pattern about it is open (commit 1c02481).

Variants
--------

.. list-table::
   :header-rows: 1

   * - variant
     - change
     - result
   * - r25
     - region west of the channel (x 1,554 um)
     - legalization failed (DPL-0017): the channel has no rows, so the
       region held 77% of cells in its rowed part
   * - r26 (first)
     - region at the south spine's west end, bands shortened by 220 um
     - timing-driven global placement crashed (RSZ-2008, "wire step
       options empty" on a reset synchronizer's output); the bands would
       have been 60 to 63% full
   * - r25 (second)
     - region east of the channel, the copies left out of it
     - global route: setup +0.007 ns, hold +0.047 ns at slow and
       -0.48 ns at fast (280 endpoints); 2 macro pins over the slew limit
       at slow, 5 at fast
   * - r25h
     - r25 with the hold session
     - hold at fast -0.12 ns (2 endpoints), at slow +0.28 ns; setup
       -0.29 ns on 5 endpoints. With the fast corner alone in the session,
       setup at slow fell to -0.77 ns on 308 endpoints
   * - r26 (second)
     - r25 with tx_fifo in a region of its own in the south-east corner
     - the incremental global route after the repair failed with
       GRT-0232 (congestion); stopped
   * - r27
     - r25 with the copies inside the region and the new spreading
     - see below

In the second r26 the copies, left outside the region and drawn to its
centre, found no open spot about it, and legalization put two of them
0.0 um apart (FLW-0994 at global route). Run 27 first stopped the same way
on three bist_ctrl copies in the west strip against a band's edge (3.8 um);
global route was run again with the spreading of commit 1c02481 and found
them 20.2 um apart, so run 27's placement and tree come from the scripts
before that commit.

Run 27
------

Placement took 25 min, the tree 12 min, global route with its repair
12 min and the hold session 1.3 min. Global route ended with no overflow.
On its parasitics (a single-corner session in func, an estimate): setup
+0.039 ns at slow, hold +0.317 ns at slow and +0.041 ns at fast, and 3 macro
pins over the slew limit at slow (bank 1's A_DIN[45], 0.69 ns against
0.60). rx_fifo's cells now lie within x 1,771 to 2,148 um and y 1,384 to
1,663 um (10th to 90th percentile), and link_rx followed it east.

Detailed routing took 62 min to no violation at 12 threads, and two
antenna rounds 26 min more; finish and the GDS 14 min.
``scripts/route_detours.py``: 93,395 nets, 8.11 m routed against 8.01 m
of pin boxes, 26 nets over twice their box and 300 um longer (84 on run
22), none over three times.

Sign-off's timing and layout groups on run 27's final database and GDS
(``-D stage=r27``, build/signoff/r27_timing, 11 min at -j 4):

.. list-table::
   :header-rows: 1

   * - check
     - run 22
     - run 27
   * - setup at slow, func and bist
     - -2.50 ns, 74 endpoints
     - -0.275 ns, 36 of 14,483 endpoints, TNS -3.76 ns (north decoder 2
       into tx_fifo's entries)
   * - hold, every mode and corner
     - -0.62, -0.70, -0.69 ns at slow, typ, fast
     - passes, +0.044 ns at the worst
   * - recovery and removal
     - passes
     - passes
   * - clock slew at typ
     - 1,283 ps, 130 pins
     - 204 ps, 2 of 6,859 pins (copy 2's queue)
   * - port skew
     - RX_CLK 0.63 ns, CLK in shift 1.31 ns
     - passes
   * - slew, capacitance at slow
     - 20 pins, 5 pins
     - 9 pins (bank 3's A_DIN[50], 0.68 ns against 0.60; bank 1's A_REN),
       2 pins (bank 1's A_DOUT[43], 70 fF against 64)
   * - placement, antenna, grid, parasitics, corners, macros, sdc,
       constrained, exceptions
     - pass
     - pass
   * - routing
     - top layer open (`tool:`)
     - the same

What is left is the long path from the north decoders across rows B and
C to tx_fifo in the south-east corner, and a few macro pins whose wires
have no driver near the pin. The ECO (runs/014) is meant for that residue.
Run 27's drc, lvs and the logic and function groups were not run in this
session.
