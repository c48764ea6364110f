# Delgany-MC

Delgany-MC is a radiation-hardened buffer memory for a space processor. The
host writes and reads 64-bit words over a 16-bit source-synchronous link in
each direction, and the chip keeps them in four SRAM banks under two
interleaved Reed-Solomon codes, with a scrubber walking the banks in the
background. The queue, encoders, scheduler and decoders exist three times and
every register in them reloads the majority of the three copies each cycle,
so an upset copy rejoins one clock later while traffic continues. The chip is
built flat in IHP SG13G2 at 117.5 MHz: eight SRAM macros, 76 pads, an
L-shaped core.

<img src="doc/images/routed.png" width="360" alt="routed layout"> <img src="doc/images/congestion.png" width="360" alt="congestion map">

The pictures are run 19 after detailed routing (RTL of commit f5b3275,
flow of commit ceaf5a2, the flow's own final database before any ECO;
`make pictures`): on the left the three copies' bands in red, blue and
green, three triples in the south spine and one in the north spine, the
single logic in brown, and the blocked north-east square kept free for
the next revision; on the right the congestion map of the flow's final
report.

**Status: not signed off.** Run 19 is routed, and sign-off's groups have
run on the flow's own final database (runs/012). Placement, macros, grid,
antenna, power, IR, parasitics, corners and the SDC checks pass; timing,
clocks and electrical stay open, and the top-layer item of routing is a
`tool:` row. Setup misses by 4.12 ns at slow on 242 endpoints (run 18:
5.73 ns on 612), recovery by 0.50 ns and hold by 0.58 ns. Run 19's global
placement weighs nets on the kit's wire values, and the detours of run
18's global route are gone (23 nets routed over twice their box and
300 um longer, against 233). The worst paths left are rx_fifo's head
select, whose placement buffers are too small for the routed wires, and
the BIST broadcast to the banks, which needs the RTL change described
under RTL freeze. LVS, the logic group (size, structure, equiv, rtl,
crossings) and gatesim pass on run 19. The timing ECO repaired run 19 in
its own estimate but could not route its changes (runs/012), so there is
no ECO database. Sign-off's drc on run 19's GDS had not finished when
these figures were written. The whole sign-off run has not
run. RTL freeze is not declared (below).

## Targets and results

Each row names its run. Run 19's rows come from sign-off's groups and the project's own checks on the flow's own final database of run 19, before any ECO (runs/012). Run 19 is the RTL of commit f5b3275 with the flow of commit ceaf5a2; run 17 is the RTL of commit 9e1c931.

| target | limit | result | from |
| --- | --- | --- | --- |
| link rate, both links, scrubber at full rate | at least 99% | 100% | bench `test=workload`, commit b43bc17 |
| read latency, rx_fifo to tx_fifo | at most 8 core cycles | 7 cycles over 152 reads on run 19's final netlist | `sim/netlist_sim.sh read_latency`, run 19 |
| BIST, all eight macros | under 12,000 cycles | 5,133 cycles on run 19's final netlist, all eight pass (5,131 in the bench) | `sim/netlist_sim.sh bist`, run 19 |
| no control output unknown after reset | four-state simulation | passes on run 19's final netlist (1,324 cycles and a read of every register) | `sim/netlist_sim.sh reset_outputs`, run 19 |
| scan shift through every chain | every chain shifts | 16 chains from RX_DATA to TX_DATA shift at 25 MHz on run 19's final netlist | `sim/scan_chains.tcl`, `sim/netlist_sim.sh scan_shift`, run 19 |
| upsets in mid-traffic (R7, R8, R9) | no data error or stall, counter moves | 5 of 5 runs pass on the RTL of commits f5b3275 and 5b7cc52; with the damaged voter (`--replace rtl/tmr_vote.sv=tests/cases/tmr_vote_unvoted.sv`) all 5 fail, as they must, on 5b7cc52 | `make upsets` |
| testbench | every run passes | 17 of 17 items | sign-off `bench`, RTL of commits f5b3275 and 5b7cc52 |
| coverage | 90% of lines and branches | 98.6% lines, 98.6% branches | sign-off `coverage`, RTL of commits f5b3275 and 5b7cc52; CI runs it |
| mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30) and 75% (15 of 20) | sign-off `mutants`, RTL of commits f5b3275 and 5b7cc52 |
| netlist simulation | sign-off gatesim | passes (24 of 24 items, synthesized and final netlists) | sign-off `gatesim`, run 19 |
| synthesized cells, QUEUE_DEPTH 4 | 31,000 estimated, 62,000 planned ceiling, 93,000 allowed by sign-off | 75,071 counted by sign-off on run 19, with the FIFO heads (open against the ceiling) | sign-off `size`, run 19 |
| starting utilization on the L | 46% | 46.8% on runs 18 and 19 (L of 3,648,038 um2) | floorplan, runs 18 and 19 |
| copy separation | at least 20 um | 20.5 um over all voted registers before global route of run 19, but 16.3 um on the final database (one pair moved by the antenna repair; open, fixed in the flow by commit 7528e7e) | `scripts/check_floorplan.tcl`, run 19 |
| scan chain lengths | within 10% | 16 chains of 418 or 419 flops, 120 lockup latches | run 19 |
| SRAM clock lead after the tree | 0.6 to 0.9 ns | 0.62 to 0.76 ns at slow | run 19 |
| global route | no overflow | 0 after 13 iterations (runs 17, 18 and 19) | run 19 |
| detailed route and antennas | no violation | 0 routing violations; sign-off antenna passes (it failed on two nets of run 18) | run 19 |
| setup, every mode and corner | no negative slack | -4.12 ns at slow in func and bist, 242 of 14,358 endpoints, TNS -147 ns (open; run 18: -5.73 ns on 612) | sign-off's timing group, run 19 |
| hold and recovery | no negative slack | hold -0.58 ns at slow and -0.11 ns at typ in func (the receive inputs), fast passes; in shift -0.24, -0.01 and -0.14 ns; recovery -0.50 ns on 19 endpoints; removal passes (open) | sign-off's timing group, run 19 |
| slew, capacitance, fanout | Liberty and SDC limits | 120 pins over the slew limit at slow (bank 2's A_BIST_DIN[31], 2.74 ns), 25 over capacitance (bank 2's A_DOUT[28], 159 fF against 64); fanout passes (open) | sign-off, run 19 |
| clock slew and port skew | 150 ps at typ; 2% or 300 ps at ports | clock slew up to 540 ps on 9 of 6,818 clock pins (a lockup latch's GATE_N); port skew passes (open) | sign-off, run 19 |
| top signal layer | Metal5 | sign-off counts the 48 signal ports on their TopMetal2 bond pads as nets above Metal5 (open, `tool:`, runs 17 to 19 with signoff 1.6d); `scripts/check_signal_layers.py` finds the signal wiring of all 91,091 routed nets on Metal1 to Metal5 and none in the blocked square on run 19, but fails on VDD and VSS listed under NETS (one resized buffer's supply pins; fixed in the flow by commit 6256f15) | sign-off and own check, run 19 |
| static IR drop per rail | at most 3%, fed at the pads | passes at 109.9 mW on the workload | sign-off `power`, `ir`, run 19 |
| placement, macros, grid, parasitics, corners, sdc, constrained | sign-off | pass | sign-off, run 19 |
| exceptions | every exception matches a path | passes | sign-off, run 19 |
| netlist checks: size, structure, equiv, rtl, crossings | sign-off | pass | sign-off's logic group, run 19 |
| GDS with seal ring and density fill | kit density rules | density passes in sign-off's drc on run 17's GDS; the script of commit 281485d gives Metal2 42.3% (windows 28.5 to 65.3%) on it, with no fill under 1.0 um wide or 0.42 um from other fill by its own klayout check | sign-off `drc`, run 17; `scripts/finish_gds.py` |
| DRC | sign-off | run 17's GDS (9,832 s): fill width (M2Fil.a1, M4Fil.a1), fill spacing (M2Fil.b, M4Fil.b) and the old pad straps (TV2.a, TV2.b, TM2.b) fail; all three are fixed in the scripts, not yet checked by the deck (open) | sign-off `--only drc`, run 17 |
| LVS | sign-off | every item (22) passes on run 19's GDS with seal ring and fill (2,107 s) | sign-off `--only lvs`, run 19 |
| SRAM path slack at slow | at least 0.5 ns in func and bist | read capture +0.055 ns, BIST write data -3.37 ns, BIST address +0.22 ns, functional address +2.48 ns and write data +2.58 ns (open) | `scripts/check_sram_paths.tcl`, run 19 |
| IR drop and current density at the pads | 3%, kit DC limits | 0.63% on VDD and on VSS, at most 50.9% of the limit; five feed points not found in sign-off's current files (open) | `scripts/check_supply.tcl`, run 19 |
| TopMetal2 wide-line spacing | 5 um beside lines over 5 um wide | no violation | `scripts/check_topmetal2.py`, run 19's GDS |

Run 19 ran placement and the tree with 4 threads, global route with 6 and
detailed routing with 12, which the Makefile pins (PLACE_CORES, GRT_CORES,
ROUTE_CORES), since the placer and router give other results at other
thread counts. Runs 17 and 18 are in runs/009 to runs/011.

## RTL freeze

Not declared. Two RTL changes that the sign-off runs called for are in:
commit 9e1c931 (the SPI falling-edge register takes CLK in TEST_MODE,
which cleared SPI_MISO's 1.74 ns miss in shift) and commit f5b3275 (a head
register in rx_fifo and tx_fifo, which took the read mux and the parity
tree apart; run 17 missed by 3.27 ns there). Coverage runs in CI.

One more is called for. The BIST controller's broadcast to the macros'
BIST pins is the worst path at global route of run 19 (-1.62 ns on 30
endpoints into bank 2's A_BIST_DIN, an estimate on global-route
parasitics) and misses by 3.17 ns at run 19's sign-off, as it missed
after run 16's ECO (-1.43 ns) and at run 18's sign-off (-1.67 ns into
bank 1). One wire from one controller to four
banks spread over 1.9 mm does not fit in a cycle, so commit 5b7cc52
registers the BIST port at each bank: men, wen, ren, row and data in plain
flops beside the macros, and the enable voted into a self-voting register
of the bank's own, so that the enable and the port stay aligned. Each read
is now checked three cycles after bist_ctrl drives it, still two after
the pins, and BIST still takes 5,131 cycles in the bench. Bench (17 of
17), coverage (98.6% of lines and branches), mutants (27 of 30, 15 of 20)
and the five upset runs pass on it, and CI passed on it. Run 20 took it
to global route only (runs/012): there the broadcast no longer misses in
an estimate on global-route parasitics, but each bank's own bist_data
register, one flop for 80 A_BIST_DIN pins along the 785 um data macro,
missed by up to 1.09 ns against the early macro clock. Commit 373223d
gives each bank five of them, one for each 16 pins, and run 21 with it
reads -0.11 ns of setup on 3 endpoints at global route (same estimate),
none of them on a BIST path. Bench, coverage, mutants, the upset runs and
CI pass on 373223d. Because run 19 routed several nanoseconds worse than
its estimate, RTL freeze waits for run 21's routed sign-off. The stage's
known weaknesses are listed under Open.

## Open

- Timing on run 19 without an ECO (signoff/pending): setup -4.12 ns at
  slow (rx_fifo's head select, copy 2's south decoder into csr and
  tx_fifo, the BIST broadcast into bank 2), recovery -0.50 ns (the core
  reset synchronizers reach each copy through strings of placement
  buffers), hold -0.58 ns on the receive inputs, clock slew at one lockup
  latch, and slew and capacitance at the macros' pins (the BIST broadcast,
  and bank 2's A_DOUT driving the decoders).
- The timing ECO (`make eco`, `flow/eco.tcl`): on run 19 its repairs met
  setup in its own estimate, but its global route ended with about 380
  overflowed gcells at the top of the south spine, mostly on the buffers
  it added in rx_fifo, and detailed routing refused the congested guides
  (DRT-0352). So `make eco`, `make gds` and `make signoff` do not run
  through, and no figure above comes from an ECO.
- Run 21 (RTL of commit 373223d, with the BIST pin stage, the copies'
  lock of commit 7528e7e and the supply pins marked special by commit
  6256f15) has reached global route only; it needs routing, sign-off and
  the own checks.
- DRC: sign-off's drc on run 17's GDS found the fill bars too narrow
  (M2Fil.a1, M4Fil.a1), fill shapes too close (M2Fil.b, M4Fil.b) and the
  old pad straps (TV2.a, TV2.b, TM2.b). The fill script and the straps are
  fixed; sign-off's drc on run 19's GDS, the first made by them, had not
  finished when these figures were written.
- Own checks on run 19: the SRAM read capture (+0.055 ns) and the BIST
  write data (-3.37 ns) and address (+0.22 ns) miss the 0.5 ns margin; the
  supply check finds no node of the grid within 1 um of five of the ten
  feed points in sign-off's current files, so those pads' straps are not
  judged; one pair of single-logic copies is 16.3 um apart and the DEF
  lists VDD and VSS under NETS (both fixed in the flow for the next run).
- Sign-off's top-layer item counts each port, which on this padded chip is
  its bond pad on TopMetal2, as a net above Metal5 (48 of them with
  signoff 1.6d, tried again on run 19). It stays open as a `tool:` row;
  `scripts/check_signal_layers.py` (run by `make own-final`) stands in for
  it.
- Cell count: at QUEUE_DEPTH 4, the smallest accepted depth, the netlist is
  2.4 times the estimate of 31,000 cells and above the planned ceiling of
  62,000, because every copy votes every state bit of all three copies
  (runs/001). Sign-off's size check allows 93,000 and passes on run 19
  (75,071).
- Mutants: three survivors over all modules, listed in `tb/README.rst`.
- The BIST pin stage (commit 5b7cc52): after BIST leaves, the first
  functional access reaches the pins exactly two cycles after A_BIST_EN
  falls, the macros' minimum (it was three); the bench does not catch an
  off-by-one in bist_expect's alignment, because in this March C- sequence
  the operation after each read expects the same value; the bank's port
  registers are single flops, so an upset in them during BIST can give a
  false fail; and the short wire from them to the macro pins, with the
  macro clock 0.6 to 0.9 ns early, may need hold buffers.
- With random start values, bench run `resets` with seed 3 fails (SPI_MISO
  at 1 outside the data bits), as it did before the last bench change: the
  frame reset is low from time 0, so the simulator sees no falling edge.
  Sign-off's bench and gatesim do not use random start values.
- The GDS finishing fills the blocked square too (floating fill only),
  since a density window over it would otherwise miss the kit's minimum;
  no cell, wire or grid enters it (doc/plan.rst).

## Build

The project needs the installed `signoff` command (the sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout with its
Python module (`$PYTHON_EXE`), and rumur (Debian) for the protocol models.

| command | what it does |
| --- | --- |
| `make bench` | lock, design and the twelve bench runs |
| `make mutants` | the same with coverage and mutants |
| `make model` | the two Murphi models (outside CI) |
| `make upsets` | the five upset-injection runs on the RTL (`tb/run_upsets.sh`) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow in build/flow, stage by stage |
| `make eco` | sign-off's extraction of the final database, then the timing ECO (`flow/eco.tcl`) and the flow's final report and GDS of its result |
| `make gds` | the ECO's GDS with seal ring and density fill (`scripts/finish_gds.py`) |
| `make signoff` | `signoff run` on the routed chip, then `make own-final` |
| `make own-final` | the project's own checks on the routed chip: SRAM paths, supply, TopMetal2, netlist simulations (sim/), upsets; `FINAL=`, `SIM=` and `SIGNOFF_OUT=` pick another run's database and sign-off output |
| `make pictures` | the layout picture and the congestion map in doc/images from a run's final database (`PICTURE_RUN`, default base) |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make ci` | what `.ci/run` runs: mutants (with lock, design, bench and coverage), upsets, the flow to detailed placement, the early run, the floorplan check and the own checks on damaged inputs |

`build/` is a link to a folder under /var/cache in a working checkout, and a
plain folder elsewhere. The test command that CI runs is `bash .ci/run`.

## Layout of the repository

| path | content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `delgany` is the pad top |
| `tb/` | the testbench and its reference model, test plan in `tb/README.rst` |
| `constraints/` | SDC for the modes func, bist and shift, and the flow's SDC |
| `flow/` | ORFS configuration, pad table and hook scripts |
| `models/` | Murphi models of the link protocol and the queue pipeline |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | plan, interface, unit interfaces, design review, pad list |
| `runs/` | table of runs and records of the runs that decided something |
| `scripts/` | the project's own checks on the layout, the GDS finishing, and the routed-length report (`route_detours.py`) |
| `sim/` | the project's netlist simulations: scan chains and shift, BIST, read latency, outputs after reset |
| `tests/` | the own checks' runs on damaged inputs (`own_checks.sh`, `sim_faults.sh`) |
