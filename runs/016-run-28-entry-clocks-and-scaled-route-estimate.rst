016 Run 28: transmit FIFO entry clocks, a global-route estimate scaled to sign-off, drivers at the SRAM pins
=============================================================================================================

Run 27's sign-off (runs/015) left setup -0.275 ns on 36 endpoints, 9 SRAM
input pins over their slew limit, 2 SRAM outputs over their capacitance
limit, clock slew on 2 pins and the read capture at +0.488 ns. Its
recovery passed by 0.0002 ns. This record finds the causes on run 27's
routed database and sign-off's extraction of it, and builds run 28 from
run 27's placement with the fixes.

Causes
------

*Entry clocks.* The worst path of run 27 runs from north decoder 2 through
the read pipeline into a ``tx_fifo`` entry, and has 1.42 ns less clock at
its end than at its start:

.. code-block:: text

     7   42.5812    0.0386    0.1381    3.5411 ^ clkbuf_leaf_483_clk_regs/X (sg13g2_buf_16)
                    0.0387    0.0027    3.5437 ^ u_core/u_decode_north2/state_q[319]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
     ...
     6   52.9791    0.0422    0.1251   10.6311 ^ clkbuf_4_2_0_u_core/u_tx_fifo/entry_clk[3]/X (sg13g2_buf_16)
                    0.0422    0.0023   10.6334 ^ u_core/u_tx_fifo/g_entry[3].entry_q[77]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                       -0.2750   slack (VIOLATED)

The tree builder had put the eight entry gates on a short tree of their
own from the clock root (``clkbuf_0_clk``, four levels), so the entries
were clocked at 2.37 to 2.59 ns against 3.50 ns at the register leaves
(slow corner, sign-off's extraction). The entries are read across a
crossing bounded without clock latency, so the early clock bought nothing.

*The global-route estimate.* The repair after global routing had seen 3
setup endpoints and ended at +0.12 ns, where sign-off found -0.275 ns. On
run 27's global-route database, routed afresh in one session, the 400
worst endpoints of sign-off's extraction read, estimate less extraction
(func, slow corner):

.. list-table::
   :header-rows: 1

   * - Metal2 to Metal5 R and C
     - median
     - 10th to 90th percentile
     - worst endpoint
   * - the kit's values
     - +0.55 ns
     - +0.34 to +0.86 ns
     - +0.10 ns
   * - 1.1 times
     - +0.25 ns
     - +0.05 to +0.54 ns
     - -0.23 ns
   * - 1.2 times
     - -0.05 ns
     - -0.25 to +0.25 ns
     - -0.57 ns
   * - 1.2 R, 1.3 C
     - -0.33 ns
     - -0.53 to -0.08 ns
     - -0.88 ns

The same optimism hid the macro pins: the rx_fifo head path's buffer
``place24593`` drove 9 fF in a stale estimate and 171 fF extracted.

*SRAM pins.* The SRAM input pins over the limit have their drivers 150 to
500 um away, and the wire runs round the macro to its pin row; the flow's
slew repair leaves the macros' own pins alone. Bank 1's A_DOUT[42] and [43]
reach their capture gates 260 to 280 um away.

*Clock slew.* Copy 2's queue register ``state_q[95]`` hangs on a level-8
tree net whose buffer stands 500 um from its sinks (``clkbuf_8_96_0``);
no step of the flow limits clock slew. Not changed in run 28.

Changes (commit da0fddb)
------------------------

- ``flow/clock_tree.tcl``: each ``tx_fifo`` entry gate is moved to the
  tree net that brings its registers to the register leaves, with the
  prediction and correction of the bank gates; the emptied buffers are
  removed. The bank lead target is 0.82 ns (was 0.75).
- ``flow/route_rc.tcl``: global route's repairs and the hold session read
  Metal2 to Metal5 at 1.2 times the kit's R and C.
- ``flow/macro_pin_drivers.tcl``, in the hold session: every net with an
  SRAM input pin over 0.45 ns of slew gets a buffer beside each macro that
  it reaches; every SRAM output over 51 fF a repeater beside the pin.

Run 28
------

From run 27's placement (``3_place.odb``), 4 threads for the tree and 6
for global route. The tree took 15 min: the entry gates settled in two
rounds at 3.47 to 3.62 ns against 3.50 ns at the leaves, the banks lead by
0.82, 0.87, 0.80 and 0.85 ns, and 4 emptied buffers went.

Global route took 18.5 min; its repair on the scaled estimate found 127
setup endpoints (3 on run 27) and ended at +0.20 ns. The hold session
(with the pin drivers run twice, once before the hold session was changed
to hold them and once in it) added 35 and then 18 input drivers and 10
output repeaters, and ended at +0.19 ns setup and +0.10 ns hold. A
single-corner session on its parasitics, scaled as in the flow
(an estimate):

.. list-table::
   :header-rows: 1

   * - figure
     - run 27
     - run 28
   * - setup at slow
     - +0.039 ns (kit's values)
     - +0.007 ns
   * - hold at slow, fast
     - +0.317, +0.041 ns
     - +0.373, +0.037 ns
   * - SRAM pins over the slew limit at slow
     - 3
     - 0 (the worst 0.53 ns against 0.595)
   * - SRAM pins over the capacitance limit
     - 2 (sign-off)
     - 0

Detailed routing of run 28 (12 threads) took 104 min to its first end
(72,096 violations after the first pass against 58,505 on run 27, and a
long tail at 1 to 4), and then five antenna rounds, each a routing round
of its own; run 27 took 62 min and two rounds. Global route's usage was
the same as run 27's (27.8% of the tracks, 9.60 m against 9.61 m). The
violations left at the end of the rounds are Metal5 shorts to a VSS
stripe at y 1,382.7 um, on the net from ``wire41207`` (x 1,137.6 um,
y 1,368.4 um) to bank 1's A_DIN[53], whose vertical jogs on Metal5 cross
the stripe at x 1,043.5, 1,054.9 and 1,121.0 um. Why the first pass left
more violations than run 27's has not been found: the new drivers and
repeaters stand at the macros' pin rows, which are the most crowded part
of the bank column.

Finish and the GDS took 13 min. Sign-off's timing and layout groups on run
28's final database and GDS (``-D stage=r28``, build/signoff/r28_timing,
12 min at -j 4), and ``scripts/check_sram_paths.tcl`` on its extraction:

.. list-table::
   :header-rows: 1

   * - check
     - run 27
     - run 28
   * - setup at slow, func and bist
     - -0.275 ns, 36 endpoints
     - passes, +0.010 ns (copy 0's scheduler into copy 2's south decoder)
   * - hold, every mode and corner
     - passes, +0.044 ns
     - passes, +0.036 ns (shift, fast)
   * - recovery and removal
     - pass, recovery +0.0002 ns
     - pass, recovery +0.155 ns
   * - SRAM read capture (own check, func and bist)
     - +0.488 ns
     - +0.565 ns; address +2.32 ns, write data +2.83 ns (func)
   * - clock slew at typ
     - 204 ps on 2 pins
     - 547 ps on 3 pins (copy 2's queue ``state_q[95]``, the same
       tree net; the split after the tree came after run 28's tree)
   * - slew at slow
     - 9 pins
     - 6 pins (bank 3's A_DIN[20], 0.70 ns against 0.595); 1 at typ and
       fast (bank 1's A_DIN[38])
   * - capacitance at slow
     - 2 pins
     - 3 pins (bank 2's check A_DOUT[11], 72.7 fF against 64)
   * - antenna
     - passes
     - 1 net (bank 1's ``bist_row_q[6]`` on Metal3, ratio 211.7 against
       200), left after the flow's five rounds
   * - routing
     - top layer (`tool:`)
     - the same, and the Metal5 short of ``net41206`` to VSS
   * - port skew, placement, grid, parasitics, corners, macros, sdc,
       constrained, exceptions
     - pass
     - pass

Setup, hold, recovery and the read capture close at their cause. What is
left sits at the SRAM pins and on one tree net. The pins' estimate at
global route read low: bank 3's A_DIN[20] read 0.33 ns there (0.70 ns at
sign-off) and bank 2's check A_DOUT[11] 63 fF, over the repeater's
51 fF, yet it got none, so the estimate at the moment of the driver step
read lower still. Legalization in the hold session moved cells up to
110 um, and the drivers are put down in the macros' pin rows, the most
crowded rows of the bank column; where they landed has not been checked.
The netlist simulations on run 28's final netlist (``make own-sims
FINAL=build/flow/results/ihp-sg13g2/delgany/r28 SIM=build/sim28``,
11.6 min) pass with the new drivers, repeaters and entry clocks in:

.. code-block:: text

   PASS reset_outputs: no output unknown from the release of RST_N through 1324 CLK cycles and a read of every register
   PASS bist: all eight macros passed in 5138 CLK cycles
   PASS bist: only macro 3 failed, with macro 3 bit 11 of row 300 set by a 1-to-0 write of row 20
   PASS bist: only macro 6 failed, with macro 6 row 5 bit 33 stuck at 0
   PASS read_latency: 152 reads, at most 7 cycles from rx_fifo pop to tx_fifo push
   PASS scan_chains: 16 chains from RX_DATA to TX_DATA, every scan flip-flop on exactly one
   PASS scan_shift: all 16 chains shift at 25 MHz with their traced lengths
   fault cases: 7 failed as expected, 0 missed
   UPSETS PASS: 5 runs

Run 28's drc, lvs, power and the logic and function groups were not run,
nor the layout checks of ``make own-layout`` other than the SRAM paths.

The SRAM pins left open
~~~~~~~~~~~~~~~~~~~~~~~

A look at the failing pins' nets on run 28's final database shows the
antenna diodes of ``flow/sram_diodes.tcl`` as long stubs: bank 2's check
A_DOUT[11] drives its buffer 38 um away and a diode 267 um away (72.7 fF);
bank 3's A_DIN[20] has its driver 420 um away and its diode 124 um away.
The diodes are put beside each SRAM input pin and beside each gate that an
SRAM output drives, before the tree; legalization in the crowded pin rows
moves them, and the repairs move the gates they stood beside onto new nets
and leave the diode on the old one. Distance from each of the 1,863 SRAM
diodes to the nearest other pin of its net:

.. list-table::
   :header-rows: 1

   * - database
     - under 20 um
     - 20 to 50 um
     - 50 to 100 um
     - over 100 um
   * - after the tree (4_cts.odb)
     - 1,270
     - 288
     - 175
     - 130
   * - final
     - 1,055
     - 189
     - 242
     - 377

So 619 diodes end 50 um or more from anything else on their net, and those
wires load the SRAM nets that the slew and capacitance checks judge. The
fix to try next is to put each diode back beside the pin that it guards
(on that pin's net) after every repair, before global route sees the
nets. Not done in this session.

Run 27's drc
------------

Sign-off's drc on run 27's GDS (``--only drc -j 6``,
build/signoff/r27_drc, 11,304 s), while run 28 routed beside it:

- the main rules: only Pad.fR markers on the kit's bond pads, which
  sign-off notes and does not count. Slt.c.TM2, run 21's one marker, is
  gone: the 26 um pad straps of commit 90fe791 are proven.
- density: one marker, M5Fil.h, the 800 um window at (1,600, 400) um with
  24.946% of Metal5 against 25%. ``scripts/finish_gds.py`` had printed
  the same window (24.9%) as a note. Commit de21012 adds a Metal5 pass of
  1 um squares 0.6 um from drawn metal; on run 27's streamed GDS the
  script's lowest Metal5 window is then 26.8%. Not yet through a drc run.
- the extra rules: decks 1 to 5 found nothing; deck 0 had not ended after
  180 min (the time-out at patience 3), where run 21's took 10,408 s with
  the machine less loaded. Commit de21012 sets ``patience = 4``.
