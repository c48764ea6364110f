019 Run 31: the run of record
=============================

Run 31 is the run of record of issue 13 and of release 1.0: one ``make
signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 8d4e71c (RTL
of commit 373223d), with an empty build folder, at the Makefile's thread
counts. It started at 10:42 on 2026-12-27 and ended at 16:52, after 6 h
10 min 31 s. Nothing ran by hand inside it. Beside it ran a CI clone from
11:05 to 11:41 (3 cores, during placement, the tree and global route);
from 14:00, in another checkout of commit e89cf72 that read the run's
final database, two short sign-off runs with ``--only``, the release
commit's ``make own-layout``, ``make views`` and ``make pictures`` (below);
and from 14:59 to 15:29 a CI trial clone (3 cores), all during sign-off.

Verdict
-------

**SIGNOFF OPEN**, with one open item, the routing group's top-layer item,
which stands in signoff/pending as a ``tool:`` row: sign-off counts the 48
signal bond pads on TopMetal2 as nets above Metal5, and
``scripts/check_signal_layers.py`` stands in and finds every routed signal
on Metal1 to Metal5. 28 groups pass, the lock among them (the clone sat
beside the shared folder); frozen, rebuilt, levels and faults have nothing
to judge, and record wrote the run's 17 figures to runs/signoff.csv, which
commit f79c05d commits. The make's own steps all passed (exit 0): the
netlist simulations beside sign-off and the 48 layout checks after it.
This meets issue 13's bar for the run of record: one make from a clean
checkout, in one go, from committed files, with the ``tool:`` row as its
only open item and every own script passing.

Stage times
-----------

From the time stamps of the flow's and sign-off's logs; the whole make
under ``/usr/bin/time`` took 6 h 10 min, and its largest single process
peaked at 12.4 GB (sign-off's own process read 11.2 GB during the drc).

.. list-table::
   :header-rows: 1

   * - stage
     - run 31
     - threads
   * - synthesis and floorplan
     - 3 min
     - 1 to 4
   * - placement
     - 22 min
     - 4 (``PLACE_CORES``)
   * - tree
     - 14 min
     - 4
   * - global route, then its hold session
     - 19 + 3 min
     - 6 (``GRT_CORES``)
   * - detailed route with its antenna rounds
     - 72 min
     - 12 (``ROUTE_CORES``)
   * - fill, the flow's final report and GDS
     - 10 min
     - 1
   * - synthesis to the flow's GDS
     - 2 h 23 min
     - 
   * - sign-off's extraction for the ECO
     - 7 min
     - 
   * - the ECO: 9 target sessions (3 min), repair and reroute (29 min),
       the flow's report and GDS (8 min)
     - 41 min
     - 4 (``ECO_CORES``)
   * - GDS with seal ring and fill
     - 4 min
     - 1
   * - whole sign-off run, the netlist simulations beside it
     - 2 h 50 min
     - ``-j 6`` (``SIGNOFF_JOBS``)
   * - layout checks after it
     - 7 min
     - 1
   * - total
     - 6 h 10 min
     - 

Where the time goes: sign-off's drc about 45% (10,048 s; its extra
rules' deck 0 runs on one core for about 2 h 30 min, and every other
sign-off group had ended 55 min into the sign-off run), detailed routing
19%, the ECO 11% (of which the router's pin access twice, about 15 min).
The run is over the six hours that the issue asks for, and fits in one
session with room to land. Nothing was cut: the drc deck is sign-off's
own and cannot start before the final GDS, the routing and the ECO repeat
only at their pinned thread counts, and the layout checks read sign-off's
extraction, IR and power.

Repetition
----------

The flow repeated run 30 exactly. The placement database has run 30's
hash, the logs of the tree and of global route differ from run 30's only
in paths and run times, and the flow's final DEF and netlist are byte for
byte run 30's. The ECO read the same lists (setup -0.1179 ns on 4
endpoints, no hold endpoint under 0.03 ns), sized the same two buffers
and routed the same 4 nets again; its final DEF is byte for byte that of
run 30's ECO:

.. code-block:: text

   [INFO FLW-0907] sign-off's modes on the extraction: setup -0.1179 ns on 4 endpoints under 0.03 ns (2 cells to size up), hold 0.0300 ns on 0 endpoints under 0.03 ns
   [INFO FLW-0959] 2 cells sized up for setup, 0 hold buffers in front of their endpoints, 0 hold endpoints without setup room:
   [INFO FLW-0992] closest copies of a single-logic register: 20.2 um
   [INFO FLW-0993] 4 nets routed again

So run 30's figures (runs/018) are run 31's, and run 31 adds what run 30
did not reach: its drc, levels, goals, faults and record.

Sign-off
--------

``signoff run signoff/delgany.toml -D stage=eco -j 6 --record``
(build/signoff/delgany in the run's clone, from 13:56), condensed: the
groups that passed without a note stand together, and the long lines are
cut with "...":

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design, size, bench, structure, antenna, coverage, crossings,
         equiv, rtl, placement, parasitics, electrical, grid
   PASS  gatesim      24 of 24 items passed, 774 s
   PASS  slack        60 of 60 items passed, 782 s
   PASS  corners, power, exceptions, clocks, constrained, sdc, ir
   OPEN  routing      4 of 5 items passed, 1910 s
           fail top_layer: 48 nets above Metal5: BIST_PASS on TopMetal2 at 2646.000 2133.000 um, CLK on TopMetal2 at 1043.000 2646.000 um, ... [open: tool: ...]
   PASS  macros       11 of 11 items passed, 1959 s
   PASS  lvs          22 of 22 items passed, 3063 s
   PASS  mutants      2 of 2 items passed, 3262 s
   PASS  drc          3 of 3 items passed, 10048 s
           note: not counted: 1024 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_link_rate_pct=100 bench_workload_start_ns=13059 bench_workload_end_ns=39059 bench_bist_cycles=5131 synth_cells=75213 die_area_um2=7.5726e+06 core_area_um2=4.105e+06 cell_area_um2=1.372e+06 wire_length_um=7.8572e+06 power_mw=110.21 period_ns=8.511 setup_slack_ns=0.005949 hold_slack_ns=0.079978 timed_endpoints=66273 exceptions=17 excepted_endpoints=15326 max_delays_ns=90.533
   SIGNOFF OPEN delgany (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The worst slack in each mode and corner, from sign-off's reports
(``timing/MODE/CORNER/sta.tsv``):

.. list-table::
   :header-rows: 1

   * - mode
     - setup at slow / typ / fast
     - hold at slow / typ / fast
   * - func and bist
     - +0.006 / +1.298 / +1.643 ns
     - +0.322 / +0.176 / +0.080 ns
   * - shift
     - +6.321 / +10.963 / +13.379 ns
     - +0.336 / +0.176 / +0.080 ns

Setup's worst endpoint is north decoder 0's ``state_q[253]``, the one that
the ECO sized for. Power on the sustained workload is 110.21 mW.

Netlist simulations on the final netlist
----------------------------------------

``make own-sims`` ran beside sign-off, on the ECO's final netlist
(``build/flow/results/ihp-sg13g2/delgany/eco/6_final.v``), from
``build/sim/own_sims.log`` and the runs' logs:

BIST of all eight macros, without a fault and with the planted faults of
the closure work (``sim/netlist_sim.sh bist``; the result is read over
SPI and ``BIST_PASS`` on the pin):

.. code-block:: text

   BIST_CTRL 0x0002, BIST_RESULT 0x00ff (expected 0x00ff), BIST_PASS 1
     macro 0 (bank 0  data): pass 1 fail 0
     macro 1 (bank 0 check): pass 1 fail 0
     macro 2 (bank 1  data): pass 1 fail 0
     macro 3 (bank 1 check): pass 1 fail 0
     macro 4 (bank 2  data): pass 1 fail 0
     macro 5 (bank 2 check): pass 1 fail 0
     macro 6 (bank 3  data): pass 1 fail 0
     macro 7 (bank 3 check): pass 1 fail 0
   FIGURE bist_cycles 5138
   PASS bist: all eight macros passed in 5138 CLK cycles

   +fault=coupling +fault_macro=3 +fault_row=300 +fault_aggressor=20 +fault_bit=11
   BIST_CTRL 0x0002, BIST_RESULT 0x08f7 (expected 0x08f7), BIST_PASS 0
   PASS bist: only macro 3 failed, with macro 3 bit 11 of row 300 set by a 1-to-0 write of row 20

   +fault=stuck +fault_macro=6 +fault_row=5 +fault_bit=33 +fault_value=0
   BIST_CTRL 0x0002, BIST_RESULT 0x40bf (expected 0x40bf), BIST_PASS 0
   PASS bist: only macro 6 failed, with macro 6 row 5 bit 33 stuck at 0

The 5,138 cycles count from the SCK edge that completes the keyed write to
``BIST_PASS`` rising, against 12,000 allowed.

Scan shift at 25 MHz through every chain (``sim/scan_chains.tcl`` traces
the chains on the final database, ``sim/netlist_sim.sh scan_shift``
shifts a different LFSR sequence through each):

.. code-block:: text

   chain 0: 423 flip-flops, 0 lockup latches, 423 shift cycles
   chain 1: 424 flip-flops, 0 lockup latches, 424 shift cycles
   ...
   chain 15: 424 flip-flops, 9 lockup latches, 424 shift cycles
   scan flip-flops: 6783, on chains: 6783
   PASS scan_chains: 16 chains from RX_DATA to TX_DATA, every scan flip-flop on exactly one
   FIGURE scan_shift_cycles 488
   PASS scan_shift: all 16 chains shift at 25 MHz with their traced lengths

Chains 0 to 15 hold 423, 424 x 15 flip-flops and 0, 0, 1, 0, 1, 2, 1, 9,
9, 9, 8, 9, 9, 4, 5 and 9 lockup latches (76). The shift is a zero-delay
simulation with ordered clock edges; capture cycles and ATPG are not
simulated.

Four-state reset and the other runs:

.. code-block:: text

   PASS reset_outputs: no output unknown from the release of RST_N through 1324 CLK cycles and a read of every register
   FIGURE reset_credits_granted 8
   PASS read_latency: 152 reads, at most 7 cycles from rx_fifo pop to tx_fifo push
   fault cases: 7 failed as expected, 0 missed
   UPSETS PASS: 5 runs

Layout checks
-------------

``make own-layout`` of the run (commit 8d4e71c), after sign-off:
48 of 48 passed in 7 min. The figures, from the logs:

.. code-block:: text

   FIGURE starting_utilization_pct 46.9
   FIGURE utilization_l_pct 59.0
   FIGURE min_copy_separation_um 20.16
   FIGURE sram_read_slack_func_ns 0.599
   FIGURE sram_address_slack_func_ns 2.235
   FIGURE sram_write_data_slack_func_ns 3.126
   FIGURE sram_read_slack_bist_ns 0.599
   FIGURE sram_address_slack_bist_ns 3.936
   FIGURE sram_write_data_slack_bist_ns 4.400
   FIGURE ir_drop_VDD_pct 0.60
   FIGURE ir_drop_VSS_pct 0.60
   FIGURE current_density_VSS_pct 43.4
   FIGURE rail_current_VDD_ma 159.8
   FIGURE tm2_wide_space_violations 0
   FIGURE signal_nets 94503
   FIGURE nets_on_Metal1 94074
   FIGURE nets_in_blocked_square 0

Every routed signal net has its wiring on Metal1 to Metal5; the 48 signal
bond pads join their pads' cells, and no net enters the blocked square.

The release commit's clock slew check
-------------------------------------

Commit e89cf72 adds ``scripts/check_clock_slew.tcl`` to ``make
own-layout`` after the run of record had started. In another checkout of
that commit, with the run's database, GDS and sign-off folder,
``make own-layout SIGNOFF_OUT=<run 31's build/signoff/delgany>`` passed 60
of 60 in 743 s, the 48 checks above among them with the same figures. The
clock slew check reads every clock-network pin on sign-off's extraction in
each mode and corner, and fails on a register clock pin over 150 ps at
typ and fast or 200 ps at slow (the tree's target), or a macro clock pin
over the macros' 476 ps:

.. list-table::
   :header-rows: 1

   * - pins
     - slow
     - typ
     - fast
   * - register clock pins (6,859, latches included)
     - 154.3 ps
     - 122.0 ps
     - 103.7 ps
   * - macro clock pins (16)
     - 227.1 ps
     - 179.3 ps
     - 147.8 ps
   * - the tree's own pins (6,344 to 6,368), reported only
     - 428.5 ps
     - 261.7 ps
     - 218.0 ps (194.2 in shift)

The worst register pin is ``u_csr/u_inject/copy0_q[13]``, the worst macro
pin bank 3's data macro ``A_CLK``, and the worst tree pin the input of the
CLK tree's first buffer (``clkbuf_regs_1_CLK``), which its pad cell drives;
the figures are the same in func, bist and shift but for that fast tree
figure. On a copy of the typical extraction whose bank 0 data macro nets
carry 100 times their capacitance the check fails with 4 macro clock pins
over 476 ps, and without an extraction it fails before reading anything
(CI runs that case).

The pictures in doc/images, drawn again from run 31 (``make pictures
PICTURE_RUN=eco`` in that checkout), are run 30's pixel for pixel, and are
not committed again.

The record and the release run
------------------------------

The run wrote runs/signoff.csv with its 17 figures (``--record``), so its
record item had nothing to compare (N/A). Against run 21's file the
figures moved: setup from -1.044 to +0.006 ns, hold from -1.014 to
+0.080 ns, cell area from 1.320 to 1.372 mm2 (+3.9%), wire length from
8.143 to 7.857 m (-3.5%), power from 110.13 to 110.21 mW, timed endpoints
from 66,416 to 66,273, exceptions from 16 to 17 with 15,326 excepted
endpoints (13,244) and the longest bounded delay from 73.5 to 90.5 ns.
Commit f79c05d, the release commit, commits the file.

Release 1.0 asks for one ``signoff run --release`` on the run of record. It
refuses ``--record``:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so it must compare with a record written before it. In another checkout
of commit e89cf72, with run 31's database and GDS, two sign-off runs with
``--only`` and ``--record`` renewed that checkout's runs/signoff.csv from
14:00 (bench, size, design, slack, power, routing, exceptions and
constrained in 979 s; placement, grid and macros in 162 s). The file
they wrote is the one that run 31 wrote at its end, figure for figure. A
whole release run was taken to last as long as run 31's sign-off, about
3 h, and beside it would not have fitted in memory: sign-off's own
process held 11 GB and its drc decks 15 GB more while all of them ran.
So the release run did not run beside run 31. It ran after it, from 17:45
the same day, on run 31's database and the committed record, in 32 min,
since at a release sign-off leaves out the kit's extra rules (runs/020).

Before they landed, a clone of commit e89cf72 with this record's files
and that runs/signoff.csv passed CI (``.ci/run`` with an empty home, 26
checks, exit 0).
