018 Run 30: tree buffers by their detour, a wider hold margin, and an ECO that repairs what sign-off lists
===========================================================================================================

Run 29 (runs/017) left setup at -0.026 ns on 3 endpoints and hold at
-0.0056 ns (fast) and -0.0175 ns (slow, shift), and its ECO made setup
worse. This record takes the causes one by one, runs the whole flow again
from a clean checkout (run 30), and replaces the ECO's repair.

Causes
------

*A late tree branch.* The 3 setup endpoints of run 29 start at
``u_csr/u_ctrl/copy2_q[0]``, whose clock leaf (``clkbuf_leaf_163``)
arrived at 4.48 ns against 3.06 ns at the capturing leaf. Its branch
crossed banks 1 and 2 four times: ``clkbuf_4_6_1`` above bank 1 (y 1,796
um), ``clkbuf_5_12_0`` below bank 2 (1,327), ``clkbuf_6_24_0`` (1,368),
``clkbuf_7_49_0`` above bank 1 again (1,807) and ``clkbuf_8_99_0`` below
bank 2 (1,225), each stage 0.32 to 0.42 ns instead of about 0.13. The pass
of commit c4cf7d6 (``return_clock_buffers``) measured each buffer against
its sinks alone and ran once, in the database's order: ``clkbuf_7_49_0``
still stood 582 um outside its sinks' box at the end, and 26 tree buffers
had a detour over 100 um on run 29's tree database.

*Hold margin.* The hold session ended at +0.10 ns on the global route's
estimate (the flow's margin); the routed chip read -0.0175 ns at slow in
shift (``SCAN_EN`` into bank 1's ``bist_data_q`` scan enables) and
-0.0056 ns at fast on a scan hop, so the routed wires took up to 0.12 ns
from the estimate.

*The ECO.* ``flow/eco.tcl`` timed the chip under the flow's constraints
(``constraints/flow.sdc``, with the test straps free) without on-chip
variation, and after its first repair it timed every net on the placement
estimate. On run 29's extraction that session read setup at -0.05 ns on
``link_disagree_toggle_q``, which no sign-off mode reports, and its repair
rerouted about a thousand nets. Timed as sign-off times a mode (one
corner, the mode's own constraints, on-chip variation with the
constraints' derates, the flow's cell libraries, the extraction) the same
database reads exactly sign-off's figures: -0.0261 ns setup, -0.0056 ns
hold at fast, -0.0175 ns hold at slow in shift. Without on-chip
variation the common clock path is counted twice (0.17 to 0.19 ns on the
failing path); with the kit's cell libraries instead of the flow's, every
stage is about 1.5% slower.

Fixes
-----

- Commit 37b8c02: a tree buffer's detour is the wire it adds between its
  driver and its sinks' box. A buffer whose detour is over 100 um goes to
  the free spot nearest the point of that box closest to its driver, or,
  with one sink, halfway there; passes repeat until none moves. On run
  29's tree database it moved 25 buffers in 2 passes and left none over
  100 um; the latest CLK register leaf on the placement estimate went
  from 4.41 to 3.95 ns. The hold repairs after the tree and after global
  route aim at 0.15 ns (``HOLD_SLACK_MARGIN``).
- Commit 63b59da: ``flow/eco_targets.tcl`` times the routed chip once for
  each of sign-off's 3 modes and 3 corners, as above, and lists the setup
  and hold endpoints under 0.03 ns. On each setup path it tries the cells
  one size up, one at a time, on the extraction's wires (a resized cell
  keeps its nets), and keeps the one that gains most while the mode's
  worst slack does not fall. ``flow/eco.tcl`` passes the database on
  unchanged when no list holds a miss, and otherwise applies those sizes
  and puts a buffer of drive 1 (or the kit's shortest delay gate for more
  than 0.04 ns) in front of each hold endpoint that has 0.3 ns of setup
  room, then legalizes and routes as before. A missing list and a list
  with an unparsed line each stop the ECO (FLW-0905, FLW-0906: seen on
  an empty folder and on a list with a line ``bogus line`` added, on run
  29's database).

The ECO on run 29
-----------------

``make eco ECO_SOURCE=r29 ECO_SPEF_DIR=build/signoff/r29/parasitics``
(4 threads, 3,206 s including the 9 target sessions, the router's pin
access twice at about 9 min each, and the flow's final report and GDS):

.. code-block:: text

   [INFO FLW-0907] sign-off's modes on the extraction: setup -0.0261 ns on 9 endpoints under 0.03 ns (2 cells to size up), hold -0.0175 ns on 13 endpoints under 0.03 ns
   [INFO FLW-0959] 2 cells sized up for setup, 13 hold buffers in front of their endpoints, 0 hold endpoints without setup room:
   [INFO FLW-0992] closest copies of a single-logic register: 20.2 um
   [INFO FLW-0993] 29 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

The two sizes are ``place23958`` (buf_2 to buf_4, +0.21 ns on copy 1's
scheduler endpoints) and ``_1793_`` in copy 0's scheduler (nor2_1 to
nor2_2, +0.19 ns). Sign-off's timing and layout groups on the result
(``--only parasitics,corners,slack,clocks,electrical,sdc,constrained,
exceptions,crossings,placement,macros,grid,routing,antenna``,
build/signoff/eco29t_timing):

.. code-block:: text

   FAIL  slack        60 of 61 items passed, 686 s
           fail pending/*: nothing fails under the pending row delgany:slack: remove the row
   OPEN  routing      4 of 5 items passed, 912 s
   figures: ... setup_slack_ns=0.054086 hold_slack_ns=0.018475 ...

Every other group passes (placement, crossings, antenna, grid, macros,
parasitics, electrical, corners, clocks, constrained, exceptions, sdc).
The slack row left signoff/pending in commit 0370534.

Run 30
------

The whole flow of commit 6cc3902 (the tree and hold fixes) from a clean
clone, ``make signoff SIGNOFF_FLAGS=--record`` at the Makefile's thread
counts, started as a candidate run of record. Its placement database is
run 29's (same hash), since nothing before the tree changed.

.. list-table::
   :header-rows: 1

   * - stage
     - run 30
     - run 29
   * - synthesis and floorplan
     - 3 min
     - 5 min
   * - placement
     - 22 min
     - 21 min
   * - tree
     - 15 min
     - 15 min
   * - global route and its hold session
     - 23 + 3 min
     - 15 + 3 min
   * - detailed route
     - 91 min (beside the ECO trial above on 4 threads)
     - 65 min
   * - finish and GDS
     - 10 min
     - 14 min
   * - total, synthesis to the flow's GDS
     - 2 h 44 min
     - 2 h 22 min

The tree stage moved 37 of 38 buffers with a detour over 100 um (up to
922 um) in 2 passes; the mean CLK register leaf on the placement estimate
is 3.439 ns (run 29: 3.569), and the tree's hold repair added 73 buffers
(run 29: 1,038). Routing ended with no violation and no antenna net.

The make then reached the ECO of commit 6cc3902, the whole-chip repair
that made run 29 worse, and was stopped there. Run 30 is therefore not a
run of record. The ECO of commit 63b59da then ran on run 30's final
database by hand (``make eco ECO_SOURCE=r30base``, the flow's own final
database under another name, with the extraction that run 30's make had
made), and the GDS and the whole sign-off run followed as ``make
signoff`` runs them.

.. code-block:: text

   [INFO FLW-0907] sign-off's modes on the extraction: setup -0.1179 ns on 4 endpoints under 0.03 ns (2 cells to size up), hold 0.0300 ns on 0 endpoints under 0.03 ns
   [INFO FLW-0914] on the extraction: setup -0.118 ns, SRAM read data 0.638 ns, hold 0.030 ns, 0 core pins over a slew or capacitance limit
   [INFO FLW-0959] 2 cells sized up for setup, 0 hold buffers in front of their endpoints, 0 hold endpoints without setup room:
   [INFO FLW-0993] 4 nets routed again

On the flow's own routed database no hold endpoint is under 0.03 ns in any
mode or corner. Setup misses on 4 endpoints in north decoder 0 and copy
0's south decoder (-0.118 ns), and the ECO sizes two placement buffers
(``place26396`` and ``place25580``, to buf_8).

The ECO took 41 min (the 9 target sessions 5 min, the router's pin access
twice about 15 min, the reroute, and the flow's final report and GDS). The
buffers kept their places; their nets were routed again.

Sign-off on run 30 after the ECO
--------------------------------

The whole sign-off run (``signoff run signoff/delgany.toml -D stage=eco
-j 6``, build/signoff/delgany in the run's clone, started 08:38), with the
project's netlist simulations beside it:

.. code-block:: text

   PASS  design, size, bench, structure, antenna, crossings, coverage, equiv,
         placement, rtl, grid, parasitics, electrical
   PASS  slack        60 of 60 items passed, 780 s
   PASS  corners, power, constrained, exceptions, clocks, sdc
   OPEN  routing      4 of 5 items passed, 2051 s     (the top-layer tool: row)
   PASS  gatesim      24 of 24 items passed, 2055 s
   PASS  macros, ir
   PASS  lvs          22 of 22 items passed, 3731 s
   PASS  mutants      2 of 2 items passed, 4157 s
   N/A   lock, frozen, rebuilt   (the clone has no ../shared beside it)

Its drc (the extra rules' deck 0 started 14 min into the run), levels,
goals, faults and record had not ended when this record was written. The
record item compares the figures with runs/signoff.csv, which holds run
21's, and is expected to fail here.

The worst slack in each mode and corner, from sign-off's reports:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at slow / typ / fast
     - hold at slow / typ / fast
   * - func and bist
     - +0.006 / +1.299 / +1.644 ns
     - +0.322 / +0.176 / +0.080 ns
   * - shift
     - +6.322 / +10.963 / +13.379 ns
     - +0.336 / +0.176 / +0.080 ns

Setup's worst endpoint is the one that the ECO sized for, north decoder
0's ``state_q[253]`` from copy 2's scheduler: -0.118 ns before, +0.006 ns
after. The trial on the extraction had predicted about +0.10 ns; the two
nets of the resized buffer, routed again, took the difference.

The project's checks on run 30 after the ECO:

- ``make own-sims``: every run passes. Reset outputs with 8 credits after
  1,324 cycles; BIST 5,138 cycles with all eight macros passing, and with
  a planted coupling fault in macro 3 or a stuck bit in macro 6 exactly
  that macro fails; read latency at most 7 cycles over 152 reads; 16
  chains of 423 or 424 flops (6,783 in all, 76 lockup latches) shift at
  25 MHz; the 7 fault cases fail as they must; 5 of 5 upsets pass.
- ``make own-layout`` (624 s, once sign-off's ir had ended): 48 of 48.
  Starting utilization 46.9%, 59.0% of the L after the flow; copies
  20.16 um apart; SRAM read capture +0.599 ns in func and bist, address
  +2.24 ns and write data +3.13 ns in func; static drop 0.60% on VDD and
  VSS; TopMetal2 spacing clean; every routed signal net on Metal1 to
  Metal5. Run 29's A_BM[59] miss is gone with commit 74676a7.

The run of record's time
------------------------

By run 30: synthesis to the flow's GDS 2 h 44 min (2 h 22 min on run 29,
whose routing ran alone), sign-off's extraction for the ECO 9 min, the
ECO 41 min, the GDS with seal ring and fill 5 min, the whole sign-off run
about 3 h (its one-core drc deck; lvs ended at 62 min, mutants at 69 min),
and the layout checks after it 10 min: about 6 h 30 min. The drc deck is
sign-off's own and runs on one core; the rest cannot start before the GDS.
Nothing was cut in this record.

Not done
--------

- The run of record: one ``make signoff SIGNOFF_FLAGS=--record`` from a
  clean checkout of the commit after this record. The flow repeats at the
  Makefile's thread counts (run 30's placement is run 29's, and run 30's
  global route database holds the same cells, places and nets as variant
  r30a's, which ran the same stages from run 29's placement), so it is
  expected to give run 30's database.
- Run 30's drc, levels, goals, faults and record.
- A second ECO pass that checks the first one's result on a new
  extraction; setup margin after the ECO is thin (+0.006 ns).
