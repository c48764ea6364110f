013 Run 21: routed, the first whole sign-off run, and the flow's next repairs
=============================================================================

Run 21 is the RTL of commit 373223d (the BIST pin stage with five
bist_data registers a bank) with the flow of commit 1e6dd05, taken to
global route in the last session (runs/012) and routed in this one. The
build folder survived the session change, so its databases were used as
they were. Run 19's databases were kept as variant r19.

Routing
-------

Detailed routing with 12 threads took 1 h 21 min and left no violation;
the antenna rounds added 100 diodes and left none. scripts/route_detours.py
on the final DEF:

.. list-table::
   :header-rows: 1

   * - figure
     - run 19
     - run 21
   * - signal nets routed
     - 91,091
     - 91,167
   * - pins' boxes
     - 8.10 m
     - 7.90 m
   * - routed length
     - 8.40 m
     - 8.14 m
   * - over 2 times the box and 300 um longer
     - 23 (21.9 mm beyond)
     - 49 (62.7 mm beyond)
   * - over 3 times the box and 500 um longer
     - 0
     - 1 (2.0 mm beyond)

The longest detours are clock leaves (a CLK leaf of 693 um box routed
2,721 um; rx_fifo's entry 6 clock leaf, seven pins over a 915 um box,
routed 2,801 um) and two- and three-pin nets in the banks' and the
core's top level, routed 2.0 to 2.7 mm for boxes of 0.55 to 0.91 mm
(which drivers they belong to was not traced).

The whole sign-off run
----------------------

``signoff run signoff/delgany.toml -D stage=base --record`` ran on
run 21's final database and its GDS with seal ring and fill
(build/signoff/r21), the first run of every group in one go.

The first try (-j 9) was killed by the kernel's out-of-memory killer
after 49 minutes: its own process held 11 GB while nine decks and
checks ran beside run 22's placement, the ECO and the drc of run 19. It
ran again with -j 5 from 08:04, with run 19's drc stopped and the
other runs' processes made the first choice of the killer. Its groups:

.. list-table::
   :header-rows: 1

   * - group
     - result on run 21
   * - lock, design, bench (17 items), coverage, mutants
     - pass
   * - size, structure, equiv, rtl, crossings
     - pass
   * - gatesim (24 items)
     - pass
   * - placement, macros, grid, antenna, power, ir, parasitics, corners,
       sdc, constrained, exceptions
     - pass
   * - lvs (22 items)
     - pass, 3,636 s
   * - routing
     - open: the top-layer item (`tool:` row, 48 ports)
   * - slack
     - open: setup -1.04 ns at slow in func and bist (61 of 14,535
       endpoints, TNS -17.7 ns), recovery -0.18 ns (7 endpoints), hold
       -1.01 ns at slow (RX_DATA[7]), -0.36 ns at typ and -0.38 ns at
       fast (inside rx_fifo), in shift -0.28, -0.36 and -0.38 ns
   * - clocks
     - open: clock slew 999 ps at typ on 107 of 6,910 pins (rx_fifo's
       entry clock leaves); port skew passes
   * - electrical
     - open: 77 pins over the slew limit at slow (bank 1's A_DIN[49],
       2.43 ns against 0.60), 7 over capacitance (bank 1's check macro
       A_DOUT[5], 89 fF against 64), the SPI clock root's fanout 16
       against 8
   * - drc
     - open, 11,111 s: one marker, Slt.c.TM2 at (312.19, 1042.99), the
       west VDD pad's strap, 30.02 um wide without slits (fixed by commit
       90fe791 from run 22 on); density, front end, wells and every other
       rule pass; Pad.fR on the kit's bond pads noted and not counted
   * - record
     - fail: the pending row for the missing runs/signoff.csv stayed while
       the run wrote that file (17 figures); the row is removed, the file
       (written by ``signoff run --record``) is committed, and a run of
       size, placement and record on the same database passes record
       (build/signoff/r21_record)
   * - verdict
     - SIGNOFF FAIL at 11:10 after 3 h 5 min, failed: record; open:
       routing, drc, slack, clocks, electrical

Its 17 recorded figures are in runs/signoff.csv: among them power
110.1 mW, 75,213 synthesized cells and 1,320,324 um2 of cells (the same
as sign-off's power, size and placement groups run alone on the same
database, build/signoff/r21_fig, before the whole run ended).

The setup endpoints under zero at slow in func (sign-off's sta.tsv):
51 on rx_fifo's head select (read pointer to the head register, -1.04 ns),
8 from copy 1's south decoder into tx_fifo's entries (-0.49 ns), one into
csr (-0.07 ns) and one inside copy 1 (-0.04 ns).

Own checks
----------

``make own-final`` ran on run 21 (SIM=build/sim21, SIGNOFF_OUT=the first
whole run's folder, whose extraction and IR results it had written
before the kernel killed it):

- SRAM paths at slow pass in func and bist: read capture +0.508 ns (run
  19: +0.055 ns), functional address +3.10 ns and write data +2.33 ns,
  BIST address +4.48 ns and write data +4.52 ns (run 19: +0.22 and
  -3.37 ns). The BIST pin stage closed the BIST paths.
- Floorplan: starting utilization 46.9%, 57.6% of the L after the flow,
  closest copies 20.64 um on the final database (the lock of commit
  7528e7e held). Signal layers pass (91,167 nets on Metal1 to Metal5, none
  in the blocked square, no supply net under NETS: commit 6256f15 held).
  TopMetal2 passes.
- Netlist simulations pass: no control output unknown over 1,324 cycles
  after reset, BIST of all eight macros in 5,133 cycles, read latency at
  most 7 cycles over 152 reads, 16 scan chains of 423 or 424 flip-flops
  that shift at 25 MHz; the six damaged-netlist cases fail as they should,
  and the five upset runs pass on the RTL.
- Supply: drop 0.62% on VDD and 0.64% on VSS, current density at most
  49.6% of the kit's limit, but five of the ten feed points had no node
  within 1 um in sign-off's current files, as on run 19. The solver's
  nodes there lie at the strap's and ring's via arrays, 5.88 um apart, and
  the nearest were 1.38 to 2.02 um from the points. Commit 367d237 takes
  the node within 3 um, and since the node nearest a point carries only a
  part of the pad's current (sign-off feeds each point over a 30 um box:
  the five VDD nodes carry 29.2 mA together), it holds each pad's straps
  to the rail's whole cell current (173.1 mA on VDD, a bound; sign-off's
  power makes about 92 mA). With it the check passes on run 21's files,
  and its six damaged cases still fail as they should.

DRC on run 19's GDS
-------------------

Sign-off's drc on run 19's GDS (build/signoff/r19_drc, -j 3) ran from
the start of this session and was stopped after 2 h 18 min, with extra0
and extra4 of the extra rules still running, to give the memory to the
whole run of run 21. Every other deck had finished: density, front end,
wells and extra rules 1, 2, 3 and 5 found nothing but one Slt.c.TM2
marker, a TopMetal2 strap of 30.02 um without slits (at most 30 um): the
west VDD pad's strap, 30 um wide and joined to a grid stripe 0.02 um
below it (commit 90fe791 makes the straps 26 um, from run 22 on). The
back end marked Pad.fR on the kit's bond pads against their I/O cells,
which sign-off notes and does not count. So the fill and strap faults of
run 17's DRC are gone.

RTL freeze
----------

Run 21's routed sign-off has no miss on a path that the RTL's structure
sets. The BIST broadcast and each bank's bist_data register, the paths
that called for commits 5b7cc52 and 373223d, no longer appear among the
setup misses. What misses is buffering and sizing on routed wires:

- rx_fifo's head select (51 endpoints, -1.04 ns): the voted read pointer
  reaches the 640 multiplexer inputs through a buf_4 pair and then three
  buf_1 in a string, each driving 74 to 107 fF with 0.47 to 0.68 ns of
  slew, and the multiplexer's nand2_1 and nor2_1 drive 40 to 60 fF with
  0.5 to 0.65 ns of slew. The estimate at global route read -0.11 ns.
- copy 1's south decoder into tx_fifo's entries (8 endpoints, -0.49 ns)
  and into csr (-0.07 ns).
- recovery of copy 1's scheduler (7 endpoints, -0.18 ns), through the
  string of placement buffers that flow/reset_trees.tcl replaces.
- hold on the receive inputs (RX_DATA[7], -1.01 ns), whose delay sat in
  front of the chain heads' crossing bound, and inside rx_fifo between
  entries (-0.38 ns at fast), where the entries' gated clock leaves span
  up to 915 um.

So RTL freeze is declared at commit 373223d.

The flow's next repairs
-----------------------

Two variants of run 21's synthesis tested repairs of the flow before
run 22 (r22a is called r22 in commit cd5929f's message; its folder was
later reused by run 22). Each ran placement and the tree with 4 threads
and global route with 6; the timing is a single-corner session on the global route's
parasitics in func (an estimate, not sign-off), as in runs/012.

.. list-table::
   :header-rows: 1

   * - variant
     - run 21
     - r22a
     - r23
   * - flow
     - commit 1e6dd05
     - balanced trees for every net of over 64 pins; the port registers'
       hold first; slew and capacitance margin from the tree on
     - balanced trees for the reset nets alone (over 128 clear pins);
       the port registers' hold first; slew and capacitance margin 20%
   * - buffers of the trees
     - none
     - 3,110 removed, 5,623 inserted on 108 nets
     - 840 removed, 1,096 inserted on 5 nets
   * - recovery, copy 2's scheduler
     - +0.99 ns after the tree, +0.42 ns at global route
     - +5.15 ns after the tree
     - +4.95 ns after the tree, +4.85 ns at global route (worst +0.64 ns,
       rx_fifo's crossing synchronizers behind the FIFO reset logic)
   * - global route
     - no overflow after 15 iterations, 9.62 m
     - no overflow after 25 iterations, 10.51 m
     - no overflow after 17 iterations, 9.95 m
   * - setup at slow
     - -0.11 ns, 3 endpoints
     - -4.54 ns, 157 endpoints (rx_fifo's head select)
     - -0.12 ns, 2 endpoints
   * - hold at slow; at fast
     - -0.58 ns (RX_DATA[7]); -0.60 ns
     - -2.49 ns; -2.44 ns (rx_fifo)
     - -0.55 ns (rx_fifo); -0.80 ns (rx_fifo), RX_DATA[4] -0.17 ns

Balanced trees on data nets make things worse: the repairs put a
string's most critical pins first, and a tree at the pins' centre does
not. The rebuilt rx_fifo nets also crowded the top of the south spine, and
the detours of its entry clocks there gave 2.7 ns of skew between link_rx
and rx_fifo's entries. So flow/reset_trees.tcl rebuilds the reset nets
alone (commit cd5929f).

In r23 the first hold pass for the port registers inserted 838 delay cells
but stopped at -0.80 ns on RX_DATA[6]: with TEST_MODE free the port
registers are also clocked by CLK through the test mux, and the crossing
bound from RX_CLK (one core period from the pin) left the path 0.65 ns of
setup. No mode times that crossing (func and bist clock the port
registers by RX_CLK, shift times the inputs against CLK at 40 ns), so
constraints/flow.sdc makes it false for setup, through the 24 port
registers' D pins; the chain heads that the same inputs feed keep the
bound. The setup repair that followed removed 12 buffers and the second
hold pass started from -1.42 ns on a port register, so the setup repair
had undone part of the first pass; whether those 12 were its delay cells
was not traced.

Run 22
------

Run 22 is run 21's synthesis (RTL of commit 373223d) through the flow
of commit cd5929f from the floorplan on (26 um pad straps, commit
90fe791), with 4 threads to the tree, 6 for global route and 12 for
routing, as variant r22 (build/flow/results/ihp-sg13g2/delgany/r22).

- Placement: the reset trees replaced 848 placement buffers on five nets
  by 1,096; design area 1,991,991 um2 after the repairs.
- The tree: the first hold pass (the port registers' own branch)
  inserted 712 delay cells and met the 0.1 ns margin everywhere on the
  placement estimate; setup then met its margin (+0.218 ns) and the
  second hold pass needed 8 more. Closest copies 21.1 um.
- Global route: no overflow after 18 iterations, 9.87 m.
- The single-corner estimate on the global route's parasitics: setup
  -0.35 ns at slow on 3 endpoints, the scan inputs into chain heads
  (RX_DATA[8] into csr's toggle synchronizer, in func's crossing bound,
  after the chain heads' own hold delay); no receive input misses hold
  any more, and neither rx_fifo's head select nor any recovery path is
  under zero; hold -0.63 ns at slow (32 endpoints) and -0.92 ns at fast
  (137), all but a few inside rx_fifo: link_rx's data registers and
  rx_fifo's own scan path into its entries, whose gated clock leaves
  came out longer than on the placement estimate.

A hold repair on the global route's parasitics, in a hook after the
flow's global route (variant r24 from run 22's tree, 3 threads), stopped
twice at its first repair with EST-0104 ("inconsistent parasitics
state"), with the repair inside and outside the incremental bracket. It
read -0.88 ns of hold (both corners, transmit ports left out) before the
repair. It is not in the flow; the flow's own incremental repair after
global route, turned on with the transmit ports left out, is the next
thing to try.

Run 22 routed with no violation (1 h 28 min at 12 threads, the antenna
rounds leaving none); 92,809 nets, 8.35 m routed against 8.03 m of pin
boxes, 84 nets over twice their box and 300 um longer (129.8 mm beyond)
and 13 over three times and 500 um longer. Sign-off's timing and layout
groups on its final database and GDS (``-D stage=r22``,
build/signoff/r22_timing; drc, lvs, the logic and function groups were
not run on it):

.. list-table::
   :header-rows: 1

   * - check
     - run 21
     - run 22
   * - setup at slow, func and bist
     - -1.04 ns, 61 endpoints
     - -2.50 ns, 74 endpoints (43 on rx_fifo's head select, 9 inside copy
       2's queue, 7 from north decoder 0 into tx_fifo)
   * - recovery at slow
     - -0.18 ns, 7 endpoints
     - passes
   * - hold at slow; typ; fast (func)
     - -1.01 ns (RX_DATA[7]); -0.36 ns; -0.38 ns
     - -0.62 ns; -0.70 ns; -0.69 ns, all but a few inside rx_fifo (its
       entries from link_rx and along its scan path); no receive input
       misses
   * - hold in shift, slow; typ; fast
     - -0.28 ns; -0.36 ns; -0.38 ns
     - -0.62 ns; -0.70 ns; -0.69 ns (rx_fifo)
   * - slew, capacitance, fanout at slow
     - 77 pins, 7 pins, 1 pin (SPI clock root)
     - 20 pins (bank 1's A_DIN[47], 2.29 ns), 5 pins (an rx_fifo buffer
       driving 699 fF against 600; bank 1's check macro A_DOUT[1], 93 fF),
       fanout passes
   * - clock slew at typ; port skew
     - 999 ps on 107 pins; passes
     - 1,283 ps on 130 pins (rx_fifo's head[55]); RX_CLK 0.63 ns against
       0.5 at one rx_fifo entry, CLK in shift 1.31 ns against 1.2 at bank
       2's bist_data registers

So the reset trees closed recovery, the port registers' own hold branch
closed the receive inputs, and the margins took the macro pins' slew from
77 pins to 20. What is left gathers in rx_fifo: its head select misses by
more than on run 21, and its entries miss hold and have the worst clock
slew. rx_fifo is single logic spread over the top of the south spine,
with its gated entry clocks reaching several hundred microns; placing it
as one group is the next flow change. Run 22 is not the run of record:
its drc, lvs and the other groups have not run on it.

ECO on run 21
-------------

The ECO (flow/eco.tcl) ran three times on run 21's final database with
sign-off's extraction from the first whole run (build/signoff/r21 before
it was killed, see above):

.. list-table::
   :header-rows: 1

   * - try
     - change
     - result
   * - 1 (4 threads)
     - as committed in 1e6dd05
     - repairs to 0.00 ns setup and -0.29 ns hold in its estimate, then
       legalization stopped (DPL-0033): a copy of bank 1's BIST enable,
       locked since global route, had been sized up in place and
       overlapped its voter
   * - 2 (4 threads)
     - resized locked cells legalized too; far clock sinks (over 400 um
       from their leaf driver) split, 162 buffers on 80 nets, for the
       clock slew at rx_fifo's entry leaves
     - repairs to +0.01 ns setup and -0.32 ns hold; global route with the
       flow's layer
       adjustments ended with 45 overflowed gcells, and the detailed
       router refused the guides (DRT-0352)
   * - 3 (3 threads)
     - global route with less capacity held back (Metal2 0.2, Metal3
       0.1, Metal4 and Metal5 0.05) and 50 congestion iterations
     - repairs (290 and 182 buffers for slew and capacitance, 235 hold
       buffers) to +0.03 ns setup and -0.17 ns hold in its estimate;
       2,883 nets routed again; global route left 7 gcells overflowed, 5
       of them with no capacity at all around a pin of a net that the
       ECO had changed in rx_fifo (x 418 to 454 um, y 1,339 to 1,361 um)
       and tx_fifo (x 2,261 to 2,275 um, y 799 to 814 um); DRT-0352 again

The router stops on any congested guide, so an ECO that adds or moves a
cell into a gcell without a free track cannot route. The next step is to
keep the ECO's legalization out of such gcells, or to take the
repairs' buffers out of rx_fifo's crowded area; neither was tried. There
is still no ECO database, and no figure of this record comes from an
ECO.
