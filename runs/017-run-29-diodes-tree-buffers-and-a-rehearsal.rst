017 Run 29: SRAM diodes beside their pins, tree buffers beside their sinks, a rehearsal of the whole flow
=========================================================================================================

Run 28 (runs/016) closed setup, hold and recovery, and left clock slew on
3 pins, 6 SRAM input pins over their slew limit and 3 SRAM outputs over
capacitance, one antenna net and one Metal5 short, with detailed routing
taking 2 h 54 min. Run 29 takes the fixes of commit c4cf7d6 through the
whole flow from synthesis, with the Makefile's thread counts, as a
rehearsal of the run of record: every stage from the committed files,
timed.

Causes
------

*SRAM diodes.* The diodes of ``flow/sram_diodes.tcl`` were placed once,
before the tree, and the repairs then split their nets and moved the gates
they guarded: on run 28's final database 619 of the 1,863 ended 50 um or
more from every other pin of their net (runs/016). The rows off a macro's
pin edge are also full in places (bank 1 and bank 3 have six rows between
the pin edge and the bands), and the legalizer carried diodes up to 100 um
along them. On run 28's tree database, diodes over 50 um from their net's
other pins: 272.

*Tree buffers.* Copy 2's queue register ``state_q[95]`` hung on
``clkbuf_8_96_0_clk_regs``, which stood at (1,118.9, 1,803.1) um, just
above bank 1, while its five sinks lay in the south queue bands at y 1,179
to 1,319 um: the tree builder had set it over the bank column and the
legalizer took it to the nearest free row, across the macros. The
legalizer that the flow runs right after the tree builder also pushed every
tree buffer out of the exclusive regions, since a buffer has no group: on
run 28's tree database 284 tree buffers stood over 50 um outside their
sinks' box, rx_fifo's entry clock buffers up to 140 um beyond its
region's edge.

*SRAM input drivers.* Bank 3's A_DIN[20] read 0.33 ns at global route
and 0.70 ns at sign-off. Its driver, a buf_2 from placement, stood 420 um
away along the pin row (and its diode 124 um the other way); its
neighbour A_DIN[51] had the mirror image. The slew criterion of
``flow/macro_pin_drivers.tcl`` read the estimate and gave neither a
driver.

*The Metal5 short and the slow routing of run 28.* The short sat on the
net from ``wire41207`` to bank 1's A_DIN[53], whose wire had to reach the
pin row on the far side of two macros; the router's tail of 3 to 4
violations ran to its 64th iteration. The first pass left 72,096
violations against 58,505 on run 27.

Changes (commit c4cf7d6)
------------------------

- ``flow/spots.tcl``: a site grid of the rows with every placed cell
  marked, and the nearest free spot to a point outside the macros,
  blockages and other groups' regions, or inside a band within twelve rows,
  whose group the cell then joins. A cell put there is legal.
- ``flow/sram_diodes.tcl``: ``place_sram_diodes`` puts each diode on such
  a spot, in the rows off the pin edge or beside the gate;
  ``rehome_sram_diodes`` removes them all and places them again for the
  nets as they stand. It runs after the tree's repairs
  (``flow/clock_tree.tcl``) and after global route's repairs, the drivers
  and the hold repair (``flow/global_route_hold.tcl``).
- ``flow/clock_tree_pre.tcl``: the legalization after the tree builder
  first lets every cell join the region it stands in.
- ``flow/clock_repair.tcl``: ``return_clock_buffers`` moves each tree
  buffer over 50 um outside its sinks' box to the free spot nearest their
  centre, before the bank and entry gates are aligned.
- ``flow/macro_pin_drivers.tcl``: an SRAM input pin whose driver stands
  over 350 um from it gets a driver beside the macro whatever its
  estimate; new drivers and repeaters go on free spots.
- ``flow/eco.tcl`` and the Makefile: when sign-off's extraction shows no
  setup or hold miss, the SRAM read data at 0.55 ns or more and no core
  pin over its slew or capacitance limit, the ECO passes the routed
  database on unchanged (below).

On run 28's tree database, in a session of their own (not a routed run):
the diodes' farthest distance to another pin of their net fell from
224 um to 43 um, none over 50 um (272 before), and 285 of 286 far tree
buffers found a spot beside their sinks.

Run 29
------

Run 29 ran the committed flow from the base synthesis (the same netlist:
synthesis was run again by accident and gave a byte-identical
``1_2_yosys.v``), with the Makefile's thread counts: 4 to the tree, 6 for
global route and the hold session, 12 for routing and finish. Its
placement is not run 27's, which came from an older flow: legalized HPWL
6,849,300 um against 6,849,173.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - what it reported
   * - floorplan
     - 2.8 min
     -
   * - placement (global, resize, detailed)
     - 21.3 min
     - closest copies of a single-logic register 20.2 um
   * - tree and its repairs
     - 15.3 min
     - 238 tree buffers over 50 um outside their sinks' box (up to 623 um),
       237 moved beside them; the four banks lead by 0.80, 0.86, 0.85 and
       0.78 ns; the transmit FIFO entries settle within 0.17 ns of the
       leaves, not 0.15 (FLW-0927, a warning); diodes within 34 um
   * - global route and its repair
     - 15.0 min
     - no overflow, 26.93% of the tracks (run 28: 27.76%); setup repaired
       from -0.391 to +0.090 ns on the scaled estimate
   * - hold session
     - 2.6 min
     - 13 SRAM input pins over 0.45 ns and 203 with a driver over 350 um:
       222 drivers and 5 output repeaters, all on free spots; setup +0.02,
       hold +0.10 ns on the estimate; diodes within 37 um
   * - detailed routing and antennas
     - 65.1 min
     - first pass 58,097 violations, none after the 8th iteration (47
       min); one antenna round (94 nets found, none left); 7.85 m of wire
       and 704,958 vias (run 28: 8.16 m)
   * - finish, GDS stream, seal ring and fill
     - 8.6 + 4.9 min
     -

Detailed routing took 65 min against 2 h 54 min on run 28, with no
violation and no antenna net left after one round. SRAM diodes on run 29's
final database, by distance to the nearest other pin of their net (run 28
in runs/016):

.. list-table::
   :header-rows: 1

   * - database
     - under 20 um
     - 20 to 50 um
     - 50 to 100 um
     - over 100 um
   * - run 28, final
     - 1,055
     - 189
     - 242
     - 377
   * - run 29, final
     - 1,712
     - 141
     - 2
     - 0

SRAM input pins by the distance from their driver (final databases): run
28 had 112 pins with a driver 400 um or more away, run 29 none; 46 lie
between 300 and 400 um.

Sign-off of run 29
------------------

One whole sign-off run on run 29's final database and GDS (``signoff run
-D stage=r29 -j 6``, build/signoff/r29, started at 01:48), beside the
netlist simulations (``make own-sims``, build/sim29), and then the layout
checks (``make own-layout``, build/own_checks29). The run had not ended
when this record was written: its drc (the extra rules' one-core deck 0)
was still running. What had ended:

.. code-block:: text

   PASS  lock, design, size, bench, structure, coverage, equiv, placement, rtl,
         grid, parasitics, corners, gatesim, power, macros, exceptions,
         constrained, sdc, ir, lvs (22 of 22), mutants
   FAIL  crossings    18 of 20 items passed
           fail unlisted/func: 24 crossings with no [[crossing]] entry: RX_DATA[15] (asynchronous)
           to u_core.u_link_rx.u_valid_reg.copy2_q[0] (RX_CLK), ...
   FAIL  antenna      1 of 2 items passed
           fail pending/*: nothing fails under the pending row delgany:antenna: remove the row
   FAIL  electrical   28 of 29 items passed
           fail pending/*: nothing fails under the pending row delgany:electrical: remove the row
   FAIL  clocks       21 of 22 items passed
           fail pending/*: nothing fails under the pending row delgany:clocks: remove the row
   FAIL  slack        54 of 60 items passed
           fail setup/func/slow_1p08V_125C: -0.026144 ns (at least 0), u_core/u_csr/u_ctrl/copy2_q[0]$_DFF_PN0_/Q
           to u_core/u_copy1/u_scheduler/state_q[365]$_DFF_PN0_/D; 3 of 14483 endpoints miss, by 0.05326 ns in all
           fail hold/func/fast_1p32V_m40C: -0.005586 ns (at least 0), u_core/u_decode_north0/state_q[285]$_DFF_PN0_/Q
           to u_core/u_decode_north0/state_q[308]$_DFF_PN0_/SCD; 1 of 14389 endpoints miss
           fail hold/shift/slow_1p08V_125C: -0.017524 ns (at least 0), SCAN_EN to
           u_core/u_bank1/bist_data_q[3]$_DFF_PN0_/SCE; 4 of 21279 endpoints miss, by 0.0554 ns in all
           (the same misses in bist, and the SCD hold in shift at fast)
   OPEN  routing      4 of 5 items passed
           fail top_layer: 48 nets above Metal5 ... [open: tool: ...]

So the classes that run 28 left open close at their cause: clock slew,
the SRAM pins' slew and capacitance and the antenna item pass (their
pending rows are now stale), and the router left no short. What is left
is 3 setup endpoints by 26 ps at most and 5 hold endpoints by 18 ps at
most, the crossing item (next section) and the `tool:` row.

*Crossings.* The 24 unlisted crossings are the receive inputs into their
own port registers and the chains' first flops. Since commit 15e4a9c the
two-period bound into the SCD pins was written from the receive ports
(``set_max_delay -from $receive_inputs``), and sign-off's crossing check
then takes those ports for asynchronous. Runs 27 and 28 never went
through the logic group, so it was not seen. Commit 8df28bb writes the
bound from ``RX_CLK`` into the SCD pins of the CLK and SCK flops; with it,
sign-off's crossings, constrained and exceptions pass on run 29 (20, 26
and 3 items, ``--only crossings,constrained,exceptions``,
build/signoff/r29_cons, run from a worktree of that change while the whole
run went on with the old file).

*Setup.* The three endpoints hang off ``u_csr/u_ctrl/copy2_q[0]``, whose
clock leaf arrives at 4.48 ns at slow against 3.06 ns at the capture
register: on its branch four tree stages drive long wires
(``clkbuf_4_6_1`` into ``clkbuf_5_12_0`` 375 fF, ``clkbuf_6_24_0`` into
``clkbuf_7_49_0`` 359 fF), each adding 0.2 to 0.3 ns. Run 28's tree had
its latest leaf at 4.49 ns too (global-route estimate), so the branch is
the tree builder's, not the buffer moves'. The data path then runs through
a chain of placement buffers of drive 1 and 2 in copy 1's scheduler, each
driving 7 or 8 loads in 0.45 to 0.64 ns. The flow's repair after global
route ended at +0.02 ns on its estimate, under its 0.2 ns target.

*Hold.* A direct scan hop in north decoder 0 (Q into the next flop's SCD,
its capture clock 0.31 ns later at fast) and SCAN_EN into bank 1's
``bist_data_q`` scan enables at slow in shift (SCAN_EN's 2 ns input delay
against a 3.78 ns clock at those registers). The flow's hold repairs keep
0.1 ns on the global-route estimate; these two came out 0.11 to 0.12 ns
under it.

*Netlist simulations* (``make own-sims`` on run 29's final netlist,
20 min beside sign-off): every one passes:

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

*Layout checks* (``make own-layout`` on run 29 and the whole run's
extraction and IR): 47 passed, 1 failed. The failure is the SRAM path
check in func: bank 2's data A_BM[59] is not timed and not held by a tie
cell, because the 350 um reach criterion put a buf_4 behind its tie cell.
The read capture is +0.592 ns in func and bist (address +2.02 ns, write
data +2.97 ns in func). Commit 74676a7 leaves pins on a tie cell's net
alone (175 far pins in place of 176 in a trial on run 28's global route);
not yet through a run. The miss stays listed for run 29.

The ECO on run 29
-----------------

``make eco ECO_SOURCE=r29 ECO_SPEF_DIR=build/signoff/r29/parasitics``
(4 threads, 51 min, build/flow/results/.../eco): its check read setup
-0.051 ns, the read data 0.632 ns, hold -0.018 ns and no core pin over a
limit, so the repair ran: 18 buffers from the design repair at the flow's
0.75 ns slew target, 13 cells resized, 1 setup and 3 hold buffers, 16
buffers on the transmit ports' paths sized up; 1,026 cells free to move,
242 nets routed again, no violation and no antenna net after routing.
Sign-off's timing and layout groups on it (build/signoff/eco29_timing):

.. list-table::
   :header-rows: 1

   * - check
     - run 29
     - ECO on run 29
   * - setup at slow
     - -0.026 ns, 3 endpoints
     - -0.269 ns, 11 endpoints (``u_ctrl/copy2_q[0]`` into copy 1's queue)
   * - hold at fast (func, bist, shift)
     - -0.0056 ns, 1 endpoint
     - -0.0049 ns, 1 endpoint
   * - hold at slow in shift
     - -0.0175 ns, 4 endpoints
     - -0.0271 ns, 4 endpoints
   * - crossings, electrical, antenna, placement, grid, macros,
       parasitics, corners
     - pass (crossings with commit 8df28bb)
     - pass

The ECO makes setup ten times worse and fixes none of the hold misses, as
on run 27 (runs/014): its new and changed nets are timed on the placement
estimate, and the rerouted nets come out longer. On this evidence the
flow's own routed database is the better one to sign off, and the ECO is
kept only as a stage that passes a clean database on unchanged.

The run of record's time on this machine
----------------------------------------

Run 29's stages add up to about 2 h 22 min from synthesis to the finished
GDS: synthesis 2 min, floorplan 3, placement 21, tree 15, global route
15, hold session 3, routing 65, finish 9, GDS stream and fill 5. A clean
ECO pass adds about 15 min (sign-off's extraction, the check, the copy and
the fill), a running ECO 51 min. Sign-off took 2 h 54 min on run 21, bound
by the one-core deck of the extra rules. So a ``make signoff`` from a
clean checkout takes about 5 h 35 min when the flow's database is clean,
and about 6 h 10 min when the ECO runs: it fits in a session only when
the flow closes by itself.

Not done
--------

- run 29's drc (the whole run's drc group had not ended) and the `levels`,
  `faults` and `goals` groups of the whole run;
- a run with commits 8df28bb and 74676a7 in the flow;
- a fix for the last setup and hold endpoints. What the figures point to:
  hold margins that cover the 0.12 ns seen between the global-route
  estimate and the routed hold of the scan hops and SCAN_EN, and the late
  tree branch of ``u_csr`` (or the buffer chain of drive 1 in copy 1's
  scheduler) for setup. Not tried.

Run 28's drc
------------

Sign-off's drc on run 28's GDS, the first with the Metal5 fill pass of
commit de21012 (``--only drc -j 4``, build/signoff/r28_drc, 14,563 s beside
run 29's flow and sign-off):

.. code-block:: text

   pass gds/wires 0 shapes of the database are missing from the GDS
   pass gds/cells 0 cells differ between the GDS and the database
   pass deck ran 863 KLayout rules, density; markers in .../r28_drc/drc
   fail pending/* nothing fails under the pending row delgany:drc: remove the row

Run 27's density window (M5Fil.h, 24.946%) is closed, and the extra
rules' deck 0 ended and passed: it took about 4 h on one core beside other
work (10,408 s on run 21 with the machine less loaded). The drc row is
gone from signoff/pending.

Hand-off views from run 29
--------------------------

``make views STAGE=r29 VIEW_EXTRACTION=build/signoff/r29
VIEWS=build/views29`` built and checked all 20 views in 106 s (GDS, both
netlists, SPEF and Liberty for each corner, SDC for each mode, LEF, pad
list). They are not the release's views: run 29 is not a run of record.

A stricter antenna probe on run 29
----------------------------------

Sign-off reads no antenna values for the macros' pins, so the SRAM diodes
are judged by no sign-off item. ``signoff help closing`` (ihp-sg13g2)
gives a stricter copy of the kit's antenna deck, made at run time with
``sed`` from ``$PDK_ROOT``, which counts a diode only on the layers that
already join it to the gate, and says that ratios up to 220 against the
limit of 200 may stand. Run once on run 29's finished GDS (KLayout, 2
threads, 51 min; the deck and its report stay outside the repository):
24 markers, which are 2 gates, each marked on Metal4 and on every layer
above it:

.. list-table::
   :header-rows: 1

   * - gate at (um)
     - cumulative ratio to Metal4
     - of it on Metal3, Metal4
   * - 1,079, 1,809 (the rows over bank 1's pin edge)
     - 200.3
     - 117.0, 82.1
   * - 1,421, 1,052 (copy 0's south decoder band)
     - 200.4
     - 0.5, 198.9

Both are 0.2% over 200, well inside the 220 that the help allows. Which
nets they are was not looked up. This is a probe and not a project check:
no script of the project runs it, and it has not been seen to fail on a
bad input.
