009 SPI test clock, fill, pad straps and the second ECO
=======================================================

Three things came out of the sign-off runs on run 16 (runs/008): SPI_MISO
could not meet the tester's strobe in shift, the kit's deck found density
and pad-strap markers in the GDS, and the first timing ECO had repaired
without buffering. Run 17 takes the RTL fix and the flow's slew target
through the whole flow; the second ECO script was tried on run 16 first
and then run on run 17.

SPI_MISO in shift
-----------------

In TEST_MODE the SPI slave's falling-edge register ran on inverted CLK, so
its path to the pad had half of the 40 ns shift period. The clock reaches
the register 3.5 ns after the CLK pin (its falling edge takes 1.46 ns
through the input pad at slow), the register sits in the south with the
SPI slave while the pad is in the north, and the pad drives 10 pF in
4.85 ns::

    20.0000   clock CLK' (rise edge)
    23.5033 ^ u_core/u_spi_slave/miso$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    30.5406 ^ SPI_MISO (out)
    28.8000   data required time
    -1.7406   slack (VIOLATED)

Even with the register beside the pad, half a period leaves under 0.5 ns.
The falling-edge clock now has a test mux of its own, which gives the
register CLK itself in TEST_MODE (commit 9e1c931, design review row S6),
so SPI_MISO launches on the tester's rising edge. The bench passes 17 of 17
items on it.

DRC and LVS on run 16's GDS
---------------------------

Sign-off's drc and lvs ran on the GDS of run 16 after the first ECO
(commit c2c2f11, build/gds/delgany.gds with seal ring and fill). drc took
10,767 s with 4 cores, most of it in one extra deck (the front-end rules
of the maximal set). LVS passed every item (the pending row for it was the
only failure). The deck's markers:

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - cause
     - fix
   * - M2.j
     - 1
     - Metal2 29.9% of the die, 35% asked
     - denser fill on Metal2 and Metal4 (scripts/finish_gds.py)
   * - M2Fil.h, M4Fil.h
     - 8, 3
     - 800 um windows down to 18.8% and 22.4%, 25% asked
     - same
   * - TV2.a, TV2.b
     - 20, 20
     - a pad strap's TopVia2 array over pdngen's own
     - the strap's array gives way (flow/pad_straps.tcl)
   * - TM2.b
     - 1
     - the west VDD strap 0.02 um from a grid stripe of its net
     - the strap edge moves onto the stripe

The main deck's other rules, the wells, the latch-up deck and the other
extra decks found nothing; 1,024 markers where the kit's bond pads meet
their I/O cells (Pad.fR) are not counted by sign-off.

On the same GDS the new fill gives, by the script's own measure:

.. list-table::
   :header-rows: 1

   * - layer
     - die before
     - windows before
     - die after
     - windows after
   * - Metal2
     - 29.9%
     - 18.8 to 41.0%
     - 42.5%
     - 28.8 to 65.9%
   * - Metal4
     - 44.2%
     - 22.4 to 54.0%
     - 48.8%
     - 33.2 to 54.5%

The kit's deck has not run on the new fill, and the pad-strap fix takes
effect from the next floorplan: run 17 still has the old straps.

The second ECO on run 16
------------------------

The first ECO had repaired on sign-off's extraction, but the resizer then
used wire-load models for new nets and inserted no buffer in setup repair
(EST-0027). The second ECO script buffers the bank clock gates and far
clock sinks, and repairs on placement estimates. Tried on run 16, it
inserted 3,203 buffers in repair_design and reached +0.02 ns in its own
view, but sign-off's timing group on the routed result read:

.. list-table::
   :header-rows: 1

   * - check, slow
     - first ECO
     - second ECO, first version
   * - setup, func
     - -1.43 ns, 374 endpoints
     - -8.39 ns, 1,228 endpoints
   * - clock slew at typ
     - 574 ps on 44 pins
     - passes
   * - port skew
     - passes
     - RX_CLK 0.52 ns (0.5 allowed), CLK in shift 1.54 ns (1.2 allowed)

Legalization had moved 1,730 cells more than 50 um (up to 249 um) where the
new buffers crowded the strips under bank 2, and the placement estimate read
low: on run 17 a receive FIFO to queue path took 8.41 ns extracted and
7.49 ns estimated. The script now times wires at 1.4 times the platform's
capacitance and 1.3 times its resistance, repairs and legalizes a second
time, and repairs antennas on the global route.

Run 17
------

Run 17 is the RTL of commit 9e1c931 (72,550 cells as synthesized) with the
flow's slew target of 0.75 ns, 8 threads throughout. Global route ended
with no overflow, detailed routing (66 minutes) with no violation; 16
chains of 408 or 409 flops with 124 lockup latches; SRAM leads 0.70 to
0.84 ns; copies 20.2 um apart. Before the ECO, a timing session on
sign-off's slow extraction and the func constraints (not sign-off's
verdict) read -3.27 ns on 1,452 endpoints, most of them the receive FIFO's
words into the three queue copies (-2.05 ns) and the BIST data into bank 2
(-3.02 ns).

Sign-off's groups on run 17's final database (``-D stage=base``, before
any ECO):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, size, structure, equiv, rtl, crossings, gatesim, goals
     - pass (mutants 27 of 30 and 15 of 20; gatesim failed only on its stale pending row)
   * - placement, macros, grid, antenna, power, ir, parasitics, corners, sdc, constrained
     - pass (antenna failed only on its stale pending row); 106.4 mW
   * - exceptions
     - two bounds for scan paths from RX_CLK into SCK matched no path (dropped in commit ed6b2ae)
   * - setup, slow, func and bist
     - -3.27 ns, 1,337 of 14,035 endpoints
   * - recovery, slow
     - -0.74 ns, 74 endpoints
   * - hold
     - -0.52 ns at slow (scheduler to bank 2's A_ADDR), -0.20 ns at typ, -0.02 ns at fast
   * - shift
     - SPI_MISO passes; hold -0.52 ns on the same paths
   * - clocks
     - clock slew at typ up to 495 ps on 73 pins; port skew in shift 1.45 ns against 1.2
   * - electrical, slow
     - slew over the limit on 246 pins, capacitance on 47, fanout 16 on the SPI clock tree's root
   * - routing
     - top layer only (the ports on their bond pads, ``tool:``)

The second ECO on run 17
------------------------

With the scaled RC, the first repair inserted 1,219 buffers in
repair_design and 194 in setup repair and still read -0.93 ns on 1,282
endpoints in its own view; hold took 142 buffers. Legalization then moved
cells by up to 320 um (HPWL 6% up), the second pass added 359 buffers, and
the second legalization again raised HPWL by 6%. Global route ended with
congestion (GRT-0116) on 12,611 gcells, most of them around bank 2 and
rows B and C, and half of them where there are no tracks (over the
macros). The script stopped there, so run 17 has no ECO result. The new
buffers belong in the channels and strips beside the banks, which are
already full; the next attempt must keep them out of those strips or give
the placer room there.

Own checks on run 17
--------------------

``tests/own_checks.sh final`` on run 17's final database, DEF and GDS with
sign-off's outputs of ``build/signoff/r17_base``: 43 of 46 cases as
expected, and the three misses below (SRAM paths in func and bist, supply).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan on the final database
     - passes (starting utilization 46.1%, copies 20.16 um, chains of 408 to 409 flops)
   * - signal layers and blocked square on the final DEF
     - passes (88,064 nets on Metal1 to Metal5, none in the square)
   * - netlist simulations on the final netlist
     - BIST 5,133 cycles with all eight macros passing, read latency at most 7 cycles over 152 reads, no output unknown after reset, 16 chains traced and shifted at 25 MHz; the six damaged cases fail
   * - upsets (RTL of commit 9e1c931)
     - 5 of 5 pass
   * - SRAM paths, slow
     - read capture -0.77 ns, BIST write data -3.46 ns, address +2.00 ns (0.5 ns asked)
   * - supply
     - drop 0.66% and 0.57%, current density at most 47.7% of the limit; five feed points have no grid node within 1 um in sign-off's current files
   * - TopMetal2 spacing
     - no violation

Before this change check_floorplan.tcl stopped at the first routed wire (a
dbWire bounding box that Tcl cannot read), so its wire tests had never run
on a routed chip; they now run on the DEF.

Not run
-------

DRC on run 17's GDS, the whole sign-off run, and the record. LVS on run
17's GDS with seal ring and fill passed every item (1,694 s).
