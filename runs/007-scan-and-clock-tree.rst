007 Scan chains, copy separation and the clock tree
===================================================

Runs 10 to 12 took the RTL with every voter's disagreement counted
(commit 68e2c0b) from synthesis through the clock tree, with the chains
stitched after global placement and the copies of the single logic's voted
registers spread apart. Synthesis to detailed placement took about 15
minutes on eight threads, the tree about 19 minutes, most of it in the
setup and hold repair after the tree.

Run 10 stopped after detailed placement on the supply check::

    [WARNING PSM-0039] Unconnected instance rebuffer23862/VDD at location (2367.120um, 1711.832um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The row just below the blocked square has no VDD rail where it meets the
square's edge, and repair had put a buffer there. That row now carries a
placement blockage of its own. The same run showed the copies of single-logic
registers 0.0 um apart after detailed placement: the placer's swaps and
legalization pulled together what global placement had spread 8 rows
apart, and the spread could not land in the 20 um channel between bank rows
B and C, where the FIFO synchronizers sit. The spread now tries stacked and
side-by-side positions in open rows, ten rows or 57 um apart, and is
repeated after detailed placement. The closest copies ended 26.5 um apart.

Run 11 failed twice in the tree step's own script, first on an STA call
that needs ``-scene`` with two corners loaded (``STA-0103``), then on an
SRAM branch whose only candidates within 600 um were deep leaves. With a
1.5 mm search the branch settled in one correction:

.. list-table::
   :header-rows: 1

   * - bank
     - first guess (ns lead)
     - after one correction (ns lead)
   * - 0
     - 0.26
     - 0.76
   * - 1
     - 0.17
     - 0.73
   * - 2
     - 0.27
     - 0.63
   * - 3
     - 0.29
     - 0.82

The mean register leaf of CLK arrives at 3.34 ns at the slow corner.
Netlist simulation of run 11 showed that each lockup latch and its output
net had the same name, which is not legal Verilog, so run 12 placed again
with renamed nets.

Run 12's repair after the tree (both corners in one session) inserted
1,507 hold buffers and reported -3.75 ns setup and -2.05 ns hold, both on
TX_DATA. Timed with only the slow corner loaded, as sign-off times it, the
transmit ports pass by 0.99 ns: with both corners loaded the forwarded
TX_CLK takes the other corner's latency. The flow's repair after global
routing, which would chase the same artifacts, is therefore left out.

Single-corner timing of run 12 after the tree (slow_1p08V_125C, func,
placement parasitics):

.. list-table::
   :header-rows: 1

   * - path group
     - worst slack (ns)
     - note
   * - CLK
     - -1.31
     - ``bist_ctrl`` state to the copy 0 queue through long nets
   * - RX_CLK
     - -0.82
     - ``tx_fifo`` parity error register
   * - TX_CLK (ports)
     - +0.99
     - RX_CREDIT
   * - SCK
     - +2.59
     - SPI_MISO, once the chain links between clocks were bounded
   * - total negative slack
     - -379.8
     -

``signoff run --early`` on the tree's database passes lock, sdc,
constrained and exceptions in every mode. Sign-off's logic checks on the
same netlist pass size, structure and equivalence; crossings failed on two
synchronizer first stages that fed a lockup latch. The stitcher now ends
every clock net's run on another flop; that change is not in run 12's
database.

Global route
------------

Global route of run 12 did not converge. With the flow's adjustments
(Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15) it ran 50 minutes of
overflow iterations, restarting each time it took the non-default rule off
another clock net, and was stopped. A separate global route of the same
database with the clock nets' rules removed first and three iterations gave
the overflow map::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          372397        178378           47.90%             1 /  8 / 22273
    Metal3          670838        268989           40.10%             6 /  1 / 6783
    Metal4          905111        350323           38.70%             1 /  7 / 25220
    Metal5         1142557        317720           27.81%             8 /  2 / 3158
    Total          3090903       1115410           36.09%            16 / 18 / 57434

Usage is 36% overall, but the overflow sits in the south spine: the 250 um
squares with most overflow all lie in its three copy bands (y 750 to 1,250
um, x 1,000 to 2,250 um), and a third of it is on the core's east edge and
in the pad ring, where capacity is 0. Most of it is vertical (Metal2 and
Metal4). Every copy's voters read the other two copies, so the bands are
crossed vertically by the state of all three copies, and copy 0 reaches
copy 2 across copy 1's band; the bands are also packed to the region density
of 0.5. A variant with lighter adjustments (Metal2 0.45, Metal3 0.35,
Metal4 and Metal5 0.1) iterated in the same way for 85 minutes and was
stopped too. The
next floorplan has to give the south spine's bands vertical capacity, for
example narrower bands repeated so that the three copies alternate, or a
lower region density there.
