008 Copy triples, routing channels and global route
===================================================

Run 12's global route overflowed in the south spine (runs/007). Runs 13 to
16 took the RTL of commit 2b09907 (decoders compare a capture only while it
holds a read) through a new spine floorplan and then cleared the channels
around rows B and C, until global route had room everywhere.

Copy triples
------------

With one band per copy across the whole south spine, every state bit of a
copy crossed the spine to the other two copies' voters, about 3,400 wires
through each horizontal cut for every copy. The spine now stacks a triple of
bands per unit (scheduler, south decoder, queue), so a state bit crosses only
its own triple. Global route of the same netlist's global placement (30
iterations, the tree's rules off) judged the change before the tree:

.. list-table::
   :header-rows: 1

   * - placement
     - overflow after 3 iterations
     - after 30
   * - run 12, one band per copy
     - 50,220
     - did not converge in 50 minutes
   * - triples (run 13's netlist)
     - 10,672
     - 460

Rows B and C
------------

Run 13, with the tree, the hold buffers and 1,850 antenna diodes at the
SRAMs, still ended global route with 884 overflow after 30 iterations. The
map showed it around rows B and C, with nets routed over the macros and
through the pad ring, where no track is::

    H 0 1 1 1209.6000 1627.2000 net:clknet_4_15_0_u_core\/u_rx_fifo\/entry_clk\[4\]

Rows B and C stand back to back, so every net between the spines (the north
banks' write data and addresses, the north decoders' results) passes them
through the west strip, the 40 um gap between the data and check macros, or
the channel east of the column. The placer had filled the gap and the east
channel with single logic. Those channels lost their rows, and global route
got more capacity than the placer assumes (0.4, 0.25, 0.1 and 0.1 on Metal2
to Metal5, set in the hook before routing; with 0.5, 0.35, 0.1 and 0.1 run
13 ended at 884, with these at 446).

Run 15's placement then routed globally with no overflow within 12
iterations before the tree. With the tree, hold buffers and diodes the
flow's global route ended at 65, all of it in the 21.78 um channel between
rows B and C, which the receive FIFO's entries and their gated clocks had
filled. Run 16 removes the rows of that channel as well.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow at the end of global route
   * - 13
     - copy triples
     - 884
   * - 13
     - layer adjustments 0.4, 0.25, 0.1, 0.1
     - 446
   * - 15
     - no rows in the macro gaps and east of rows B and C
     - 65
   * - 16
     - no rows between rows B and C
     - 0, after 9 iterations

Run 16 to the routed chip
-------------------------

Run 16 (13 threads from global route on) routed globally with no overflow::

    Metal2          666675        219698           32.95%             0 /  0 /  0
    Metal3         1001010        343108           34.28%             0 /  0 /  0
    Metal4          979483        196042           20.01%             0 /  0 /  0
    Metal5         1225766        245689           20.04%             0 /  0 /  0

Detailed routing ended with no violation after 21 minutes, and the flow's
antenna repair (58 violations, then 1) left check_antennas with none; total
wire length 7.41 m. Sign-off's own extraction and its timing group then ran
on the flow's final database, before any ECO (``-D stage=base``):

.. list-table::
   :header-rows: 1

   * - check
     - result on run 16's final database
   * - parasitics, corners, sdc, constrained, exceptions
     - pass
   * - setup, slow_1p08V_125C, func and bist
     - -2.06 ns, 1,526 of 14,034 endpoints (copy 1 scheduler to copy 2 south decoder)
   * - recovery, slow
     - -0.86 ns, 130 endpoints (core reset synchronizer to the copies)
   * - hold
     - -0.44 ns at slow (TX_CREDIT into link_tx), -0.17 ns at typ
   * - shift
     - SPI_MISO output -1.70 ns, hold -0.40 ns (RX_DATA[6] into a scan input)
   * - electrical, slow
     - slew over the limit on 187 pins (SRAM A_BIST_DIN up to 1.73 ns), capacitance on 129
   * - clocks, typ
     - clock slew up to 491 ps against 150 on 39 of 6,658 clock pins

Setup after routing is 1.3 ns worse than the placement estimate after the
tree (-0.72 ns on run 15). These misses are what the timing ECO
(``flow/eco.tcl``) repairs, on sign-off's parasitics. Its first run stopped
in the resizer (RSZ-0074) after ``global_route -start_incremental`` on the
database read from disk; the repair now estimates new nets from placement,
and a whole global route and detailed routing follow it.

Timing ECO
----------

``flow/eco.tcl`` ran on run 16's final database with sign-off's slow and
fast parasitics (the version of commit 210e40a without its antenna rounds,
12 threads). ``repair_design`` inserted 186 buffers (56 slew, 132
capacitance and 85 fanout misses), the setup repair resized 500 cells and
swapped 167 pins, and the hold repair added 91 buffers; 5,006 nets were
routed again, with no detailed-route violation. Sign-off's timing group on
the result:

.. list-table::
   :header-rows: 1

   * - check
     - before the ECO
     - after
   * - setup, slow, func
     - -2.06 ns, 1,526 endpoints, -843 ns in all
     - -1.43 ns, 374 endpoints, -121 ns in all
   * - recovery, slow
     - -0.86 ns, 130 endpoints
     - -0.51 ns, 88 endpoints
   * - hold, slow
     - -0.44 ns, 48 endpoints
     - -0.17 ns, 5 endpoints
   * - SPI_MISO in shift
     - -1.70 ns
     - -1.74 ns
   * - slew pins over, slow
     - 187
     - 152
   * - clock slew, typ
     - 491 ps, 39 pins
     - 574 ps, 44 pins

The worst setup path now runs from the BIST controller's state to the
SRAMs' A_BIST_DIN, the same long broadcast nets that carry most of the slew
misses. The rerouted nets had 55 antenna violations, which the first ECO
did not repair. One round of ``repair_antennas`` and detailed routing on
its database cleared them with 103 diodes, and ``flow/eco.tcl`` now runs
those rounds; the final database on record predates that.

Other findings
--------------

- The clock tree's repair left out the transmit ports (their two-corner
  timing is an artefact of the forwarded TX_CLK) and inserted 343 to 392
  hold buffers, against 1,507 in run 12.
- A link_rx credit register in the channel between rows B and C stayed
  16.8 um from its copy through five spread rounds, because the centre row
  there is cut by the macros' halos. The spread now also tries the rows next
  to it (22.6 um).
- The ten core supply pads each got a strap of their own to the core ring
  (commit b68c70c, from run 14 on).
