021 Runs 33 and 34: uncounted synchronizer votes, keyed pointer copies and late leaves
========================================================================================

Issue 25 changed the RTL of a laid-out design, so the chip was laid out
again on 2026-12-28. Two changes come from the issue:

- The voters of separate synchronizers of one signal (the FIFO pointer
  crossings, the FIFO side resets, ``init_done`` into RX_CLK, the core and
  link reset synchronizers) no longer report disagreement, and ``csr``
  counts nothing in the first cycle in which all three copies have left
  reset (commits 8441ace and 96a4e94).
- ``copy_of`` keys the FIFO pointer copies, which synthesis flattens into
  one 12-bit register per pointer, so the flow spreads, locks and measures
  them; the floorplan check fails on any flip-flop triple behind a voter
  that it cannot key (commits 8441ace and b991d81).

The voters' count: 1,569 flip-flop triples behind 85 voters of the
synthesized netlist (``scripts/voted_registers.py``). With the copy rules
before the pointer key, 16 of them, the pointer triples, were keyed by
nothing; with the key, none.

Run 33: the RTL change alone
----------------------------

``make gds`` from a clean clone of commit 96a4e94, from 04:12. The
placement spread the pointer copies with the rest (486 single-logic copies
locked at global route, the 48 pointer flip-flops among them), and the closest copies of any
voted register stood 20.64 um apart on the detailed placement, pointers
included. Global route ended with no overflow, but its hold session, which
repairs hold at the fast corner, ended with setup at -0.50 ns on its own
estimate (run 30's ended at +0.15 ns):

.. code-block:: text

   worst slack min -0.56      (session start: hold at fast)
   worst slack max 0.21
   ...
   worst slack min -0.11      (session end)
   worst slack max -0.50

The path, from copy 1's scheduler into north decoder 0's ``state_q[244]``,
held five ``sg13g2_dlygate4sd3_1`` delay cells (3.8 ns at slow), put there
by the hold repair. Its capture clock came 0.65 ns after its launch clock:

.. code-block:: text

   0.285   0.056    0.118   11.431 ^ clkbuf_5_9_0_clk_regs/X (sg13g2_buf_16)
   0.057   0.072    0.608   12.039 ^ clkbuf_6_19_0_clk_regs/X (sg13g2_buf_16)
   ...
   0.347   0.062    0.120   12.283 ^ clkbuf_8_77_0_clk_regs/X (sg13g2_buf_16)
   0.031   0.072    0.725   13.008 ^ clkbuf_leaf_335_clk_regs/X (sg13g2_buf_16)

``clkbuf_5_9_0`` stood at (780, 1792) um, ``clkbuf_6_19_0``,
``clkbuf_7_38_0`` and ``clkbuf_8_77_0`` 430 um below it at y = 1360 um,
under bank 1, and ``clkbuf_8_77_0`` drove two of bank 2's BIST port
registers beside it and, 440 um back up, two leaves and a load buffer
beside north decoder 0. On the tree's placement estimate those leaves, and four more from
``clkbuf_8_73_0``, came 0.35 to 0.4 ns after the median leaf. The tree
stage's detour pass did not see it, since each buffer sat inside the box of
its own sinks. The run was stopped in detailed routing.

Run 34: leaves moved off the far branch
---------------------------------------

Commit 2b73bdd adds a pass to the tree stage (``flow/clock_tree.tcl``): a
leaf buffer more than 250 um from its driver and more than 0.25 ns after
the median leaf moves to the tree net within 250 um whose predicted arrival
is nearest the median, if that gains at least 0.1 ns, with at most 8 sinks
a net. Run 34 took run 33's synthesis, floorplan and placement, whose
inputs commit 2b73bdd leaves as they were (the results copied into a new
clone of commit 000862a with the tree script of commit 2b73bdd), and ran
``make grt`` and then ``make -o grt gds`` from 05:24, since the ``grt``
target would have run the hold session a second time. The tree moved 28
leaves, the six of north decoder 0 and bank 1 among them:

.. code-block:: text

   [INFO FLW-0969] clkbuf_leaf_335_clk_regs, 0.510 ns after the median leaf, moved from clknet_8_77_0_clk_regs to clknet_6_17_0_clk_regs
   ...
   [INFO FLW-0968] 28 leaves hung on a nearer tree net (median leaf 3.420 ns)

The SRAM clocks lead the register leaves by 0.66 to 0.85 ns on the
placement estimate. Global route has no overflow, and its hold session
begins at -0.01 ns hold and +0.20 ns setup and ends at +0.09 ns and
+0.15 ns, as run 30's did.

.. list-table::
   :header-rows: 1

   * - global route's hold session, own estimate
     - run 33
     - run 34
   * - start: hold at fast, setup at slow
     - -0.56, +0.21 ns
     - -0.01, +0.20 ns
   * - end
     - -0.11, -0.50 ns
     - +0.09, +0.15 ns

Detailed routing took 55 min at 12 threads and ended with no violation and
no antenna net. On sign-off's extraction of the flow's routed database
every mode and corner keeps at least 0.03 ns of setup and hold, the SRAM
read data 0.759 ns, and no core pin is over a slew or capacitance limit, so
the ECO changed nothing:

.. code-block:: text

   [INFO FLW-0907] sign-off's modes on the extraction: setup 0.0300 ns on 0 endpoints under 0.03 ns (0 cells to size up), hold 0.0300 ns on 0 endpoints under 0.03 ns
   [INFO FLW-0914] on the extraction: setup 0.030 ns, SRAM read data 0.759 ns, hold 0.030 ns, 0 core pins over a slew or capacitance limit
   [INFO FLW-0913] nothing to repair: the routed database goes on unchanged

The tree, global route, detailed route, the flow's final report and GDS,
the ECO's extraction and the GDS with seal ring and fill took 1 h 37 min;
with run 33's 18 min of synthesis and placement, 1 h 55 min.

Sign-off on run 34
------------------

The ``signoff`` target's steps, one after the other, in the run's clone
moved to commit 2b73bdd (the tree script of the run; the commits after
000862a change no file that synthesis or placement reads), with the clone
beside the shared folder: ``make own-sims`` beside ``signoff run
signoff/delgany.toml -D stage=eco -j 6 --record --out
build/signoff/delgany``, then ``make own-layout``, from 07:05. Sign-off
took 45 min (the extra rules left out, commit 067f92d). Condensed:

.. code-block:: text

   PASS  lock, design, size, bench, structure, placement, antenna, crossings,
         equiv, coverage, grid, rtl, parasitics, electrical, power
   PASS  slack        60 of 60 items passed, 584 s
   PASS  macros, corners
   PASS  gatesim      24 of 24 items passed, 682 s
   OPEN  routing      4 of 5 items passed, 838 s
           fail top_layer: 48 nets above Metal5: BIST_PASS on TopMetal2 at 2646.000 2133.000 um, ... [open: tool: ...]
   PASS  ir, clocks, exceptions, constrained, sdc
   PASS  mutants      2 of 2 items passed, 1447 s
   PASS  drc          3 of 3 items passed, 1954 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  lvs          22 of 22 items passed, 2710 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=74931 ... cell_area_um2=1.3642e+06 wire_length_um=7.9233e+06 power_mw=110.14 ... setup_slack_ns=0.090524 hold_slack_ns=0.033809 timed_endpoints=66264 exceptions=17 excepted_endpoints=15310
   SIGNOFF OPEN delgany (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

**SIGNOFF OPEN**, with the routing group's ``tool:`` row as its only open
item, as on run 31. Against run 31:

.. list-table::
   :header-rows: 1

   * - figure
     - run 31
     - run 34
   * - setup, worst of every mode and corner
     - +0.006 ns (north decoder 0)
     - +0.091 ns (copy 1's queue into copy 0's scheduler, slow)
   * - hold
     - +0.080 ns (fast)
     - +0.034 ns (``RX_DATA[14]`` into ``link_rx``, slow); fast +0.112 ns
   * - mutants, over all and in control
     - 90% and 90%
     - 86.7% and 90% (75% by ``delgany_tb`` alone)
   * - closest copies of a voted register, final database
     - 20.16 um (pointer copies not measured)
     - 20.64 um, over 1,624 keyed registers, pointers included
   * - register clock slew at slow, tree pins at slow
     - 154.3 ps, 428.5 ps
     - 157.3 ps, 509.8 ps (the CLK root buffer's input)
   * - synthesized cells, power
     - 75,213, 110.21 mW
     - 74,931, 110.14 mW

``make own-sims`` passed in 647 s: no output unknown after reset, BIST in
5,138 cycles, the planted faults fail exactly macros 3 and 6, read latency
7 cycles, 16 chains of 424 flip-flops with 73 lockup latches shift at 25
MHz, 7 fault cases fail as expected, and all six upset runs pass,
``chain_skew`` among them. ``make own-layout`` passed 64 of 64 checks in
569 s, the four new ones (the voted-register list, the list on a netlist
with one voter lost, the check with the copy rules before the pointer key,
and with no list) among them.

Not run, and weaknesses
-----------------------

- The kit's extra DRC rules did not run on run 34's GDS; run 31 passed
  them on its own GDS.
- Run 34 is not one make from a clean checkout: its synthesis and placement
  are run 33's, copied, and its tree onward ran as ``make grt`` and ``make
  -o grt gds`` in a second clone. A whole ``make signoff`` of commit
  2b73bdd from a clean checkout has not run.
- Run 33 was stopped in detailed routing and never reached sign-off.
- ``chain_skew`` runs one seed and lags a chain by exactly one cycle.
- With the mend, an upset in a synchronizer chain is outvoted without a
  count, so a dead chain is not reported, and ``csr`` counts nothing in the
  first cycle after the copies leave reset (mutant 100 survives there).
