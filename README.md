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

The pictures are run 27 after detailed routing (RTL of commit 373223d,
flow of commit 15e4a9c, the flow's own final database before any ECO;
`make pictures PICTURE_RUN=r27`): on the left the three copies' bands in
red, blue and green, three triples in the south spine and one in the north
spine, the single logic in brown with rx_fifo's block under the blocked
north-east square, and the square kept free for the next revision; on the
right the congestion map of the flow's final report.

**Status: not signed off.** Run 27 is routed with no violation. On
sign-off's timing and layout groups (`signoff run -D stage=r27 --only
...`, build/signoff/r27_timing, runs/015) hold, recovery and removal pass
in every mode and corner, and so do port skew, placement, antenna, grid,
parasitics, corners, macros and the SDC checks. Open are setup at slow,
-0.275 ns on 36 of 14,483 endpoints (the north decoders into tx_fifo),
clock slew at typ on 2 pins (204 ps against 150), 9 macro pins over the
slew limit and 2 over capacitance, and the top-layer item of routing, a
`tool:` row. Run 21 missed setup by 1.04 ns and hold by 1.01 ns. What
closed most of it is rx_fifo in a region of its own, and repair on the
global route's parasitics, at slow and then for hold at fast (runs/015).
Run 27's drc, lvs, logic and function groups have not run. The last
whole sign-off run is run 21's (build/signoff/r21, runs/013): LVS, the
logic group, gatesim and the function group passed there, and DRC found
one marker, a pad strap 0.02 um over the slit limit, fixed in the flow
since (commit 90fe791) and not yet proven by a drc run.

The timing ECO (`make eco`) now routes (runs/014): its global route
reroutes the kept wires across overflowed gcells until none is left, and
the antenna repair comes after detailed routing. On run 27 (`make eco
ECO_SOURCE=r27 ECO_SPEF_DIR=build/signoff/r27_timing/parasitics
ECO_CORES=8`, 56 min) it routed to no violation, and sign-off's timing
and layout groups on its database (build/signoff/eco_timing) give setup
-0.206 ns on 9 endpoints, but also recovery -0.009 ns on 4 endpoints, a
hold miss of 0.047 ns in shift (SPI_MOSI) and bank 1's A_DIN[45] over the
slew limit at every corner. So the rows below come from run 27 without
the ECO. Run 27's LVS passes (22 items, 2,571 s, build/signoff/r27_lvs).

## Targets and results

Each row names its run. Run 27's rows come from sign-off's timing and layout
groups on the flow's own final database of run 27, before any ECO
(build/signoff/r27_timing, runs/015), and the project's own checks on it.
Run 21's rows come from
on the flow's own final database of run 21, before any ECO
(build/signoff/r21, runs/013), and the project's own checks on it. Run 21
is the RTL of commit 373223d with the flow of commit 1e6dd05; run 19 is
the RTL of commit f5b3275 with the flow of commit ceaf5a2.

| target | limit | result | from |
| --- | --- | --- | --- |
| link rate, both links, scrubber at full rate | at least 99% | 100% | bench `test=workload`, commit b43bc17 |
| read latency, rx_fifo to tx_fifo | at most 8 core cycles | 7 cycles over 152 reads on run 27's final netlist | `sim/netlist_sim.sh read_latency`, run 27 |
| BIST, all eight macros | under 12,000 cycles, a result per macro | 5,138 cycles on run 27's final netlist, all eight pass; with a planted coupling fault in macro 3 or a stuck bit in macro 6 exactly that macro fails (5,131 cycles in the RTL bench) | `sim/netlist_sim.sh bist`, run 27 |
| no control output unknown after reset | four-state simulation | passes on run 27's final netlist (1,324 cycles and a read of every register, 40,804 samples) | `sim/netlist_sim.sh reset_outputs`, run 27 |
| scan shift through every chain | every chain shifts | 16 chains from RX_DATA to TX_DATA shift at 25 MHz on run 27's final netlist | `sim/scan_chains.tcl`, `sim/netlist_sim.sh scan_shift`, run 27 |
| upsets in mid-traffic (R7, R8, R9) | no data error or stall, counter moves | 5 of 5 runs pass on the RTL of commit 373223d; with the damaged voter (`--replace rtl/tmr_vote.sv=tests/cases/tmr_vote_unvoted.sv`) all 5 fail, as they must, on 5b7cc52 | `make upsets` |
| testbench | every run passes | 17 of 17 items | sign-off `bench`, run 21 (RTL of commit 373223d) |
| coverage | 90% of lines and branches | 98.6% lines, 98.6% branches (RTL of commit 5b7cc52); passes on 373223d in the whole run | sign-off `coverage`, run 21; CI runs it |
| mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30) and 90% (18 of 20) with `bist_fault_tb` as an extra bench (75%, 15 of 20, with `delgany_tb` alone, which is what a release counts), RTL of commit 373223d | sign-off `mutants`, branch of commit 6c6b28e |
| BIST fail path | the faulty macro's result bit and BIST_PASS low | `bist_fault_tb`: a stuck bit in macro 2 gives BIST_RESULT 0x04FB, in macro 7 0x807F, a coupling fault found only by the last read element in macros 4 and 1 gives 0x10EF and 0x02FD, BIST_PASS low each time, 0x00FF and BIST_PASS high without a fault; the MEN gap around A_BIST_EN checked at every macro; netlist BIST on run 22's final netlist fails exactly macro 3 (0x08F7) and macro 6 (0x40BF) with planted faults | `tb/bist_fault.rst`, `sim/README.rst` |
| netlist simulation | sign-off gatesim | passes (24 of 24 items, synthesized and final netlists) | sign-off `gatesim`, run 21 |
| synthesized cells, QUEUE_DEPTH 4 | 31,000 estimated; about 75,000 planned from the first synthesis; 93,000 allowed by sign-off | 75,213 counted by sign-off on run 21 (passes `size`); the estimate did not count per-bit voting in every copy, and the voters are about 46% of the cells | sign-off `size`, run 21 |
| starting utilization on the L | 46% | 46.9% (L of 3,648,038 um2); 58.7% of the L after the flow on run 27 | `scripts/check_floorplan.tcl`, run 27 |
| copy separation | at least 20 um | 20.16 um over all voted registers on run 27's final database (20.64 um on run 21) | `scripts/check_floorplan.tcl`, run 27 |
| scan chain lengths | within 10% | 16 chains of 423 or 424 flops | `sim/scan_chains.tcl`, run 27 |
| SRAM clock lead after the tree | 0.6 to 0.9 ns | 0.69 to 0.72 ns at slow | run 21 |
| global route | no overflow | 0 after the repairs on its parasitics | run 27 |
| detailed route and antennas | no violation | 0 routing violations after two antenna rounds; sign-off antenna passes; 8.11 m, 26 nets over twice their box (84 on run 22) | run 27 |
| setup, every mode and corner | no negative slack | -0.275 ns at slow in func and bist, 36 of 14,483 endpoints, TNS -3.76 ns (north decoder 2 into tx_fifo's entries; open; run 21: -1.04 ns on 61, run 22: -2.50 ns on 74) | sign-off, run 27 |
| hold and recovery | no negative slack | pass in func, bist and shift at all three corners (hold +0.044 ns at the worst; run 21: -1.01 ns) | sign-off, run 27 |
| slew, capacitance, fanout | Liberty and SDC limits | 9 pins over the slew limit at slow (bank 3's A_DIN[50], 0.68 ns against 0.60), 2 over capacitance (bank 1's A_DOUT[43], 70 fF against 64), fanout passes (open; run 21: 77, 7 and 1) | sign-off, run 27 |
| clock slew and port skew | 150 ps at typ; 2% or 300 ps at ports | clock slew up to 204 ps on 2 of 6,859 clock pins (copy 2's queue; open; run 21: 999 ps on 107); port skew passes | sign-off, run 27 |
| top signal layer | Metal5 | sign-off counts the 48 signal ports on their TopMetal2 bond pads as nets above Metal5 (open, `tool:`, runs 17 to 27 with signoff 1.6d); `scripts/check_signal_layers.py` finds the signal wiring of all 93,395 routed nets on Metal1 to Metal5 and none in the blocked square on run 27 | sign-off and own check, run 27 |
| static IR drop per rail | at most 3%, fed at the pads | passes at 110.9 mW on the workload (run 21: 110.1 mW) | sign-off `power`, `ir`, run 27 (build/signoff/r27_ir) |
| placement, macros, grid, parasitics, corners, sdc, constrained, exceptions | sign-off | pass | sign-off, run 27 |
| netlist checks: size, structure, equiv, rtl, crossings | sign-off | pass | sign-off, run 21 |
| DRC | sign-off | run 21's GDS, main and extra rules (11,111 s): one marker, Slt.c.TM2 at (312.19, 1042.99), the west VDD pad strap of 30.02 um, fixed from run 22 on by commit 90fe791 (open); density and every other rule pass; Pad.fR on the kit's bond pads is noted by sign-off and not counted | sign-off `drc` |
| LVS | sign-off | every item (22) passes on run 27's GDS with seal ring and fill (2,571 s; run 21: 3,636 s) | sign-off `lvs`, run 27 (build/signoff/r27_lvs) |
| SRAM path slack at slow | at least 0.5 ns in func and bist | read capture +0.488 ns at bank 2's data macro in func and bist (open; run 21: +0.508 ns), functional address +2.50 ns and write data +3.17 ns, BIST address +4.37 ns and write data +3.65 ns | `scripts/check_sram_paths.tcl`, run 27 |
| IR drop and current density at the pads | 3%, kit DC limits | 0.65% on VDD and 0.64% on VSS, at most 45.2% of the limit; every pad's straps carry the rail's whole cell current (160.5 mA on VDD) | `scripts/check_supply.tcl`, run 27 |
| TopMetal2 wide-line spacing | 5 um beside lines over 5 um wide | no violation | `scripts/check_topmetal2.py`, run 27's GDS |

Run 21 ran placement and the tree with 4 threads, global route with 6 and
detailed routing with 12, which the Makefile pins (PLACE_CORES, GRT_CORES,
ROUTE_CORES), since the placer and router give other results at other
thread counts. Runs 17 to 19 are in runs/009 to runs/012.

## RTL freeze

Declared at commit 373223d. The RTL changes that the sign-off runs called
for are in: commit 9e1c931 (the SPI falling-edge register takes CLK in
TEST_MODE, which cleared SPI_MISO's 1.74 ns miss in shift), commit
f5b3275 (a head register in rx_fifo and tx_fifo, after run 17's 3.27 ns
miss through the read mux and the parity tree), commit 5b7cc52 (the BIST
port registered at each bank, with the enable in a self-voting register
of the bank's own, after the broadcast from bist_ctrl missed by 3.17 ns
on run 19) and commit 373223d (five bist_data registers a bank, one for
each 16 pins, after the single register missed by 1.09 ns at run 20's
global route). Coverage runs in CI.

Run 21 is routed and signed off on that RTL (runs/013). No BIST path
misses, and each miss left is buffering and sizing on routed wires: the
read pointer of rx_fifo reaches its 640 multiplexer inputs through a
string of buf_1 with 0.5 to 0.7 ns of slew each (-1.04 ns; -0.11 ns in
the estimate at global route), copy 1's south decoder into tx_fifo
(-0.49 ns), the recovery of copy 1's scheduler through a string of
placement buffers (-0.18 ns), and the hold of the receive inputs, whose
delay sat in front of the chain heads' crossing bound (-1.01 ns). None
of them needs a pipeline stage, so later changes go to the flow, the
constraints and the ECO. The BIST stage's known weaknesses are listed
under Open.

## Open

- Timing on run 27 without an ECO (signoff/pending): setup -0.275 ns at
  slow on 36 endpoints, from north decoder 2 across rows B and C into
  tx_fifo's entries in the south-east corner, clock slew on 2 pins of copy
  2's queue, and 9 macro input pins over the slew limit and 2 macro outputs
  over capacitance, whose wires have no driver near the pin. The issue's
  fix for the pins (a driver placed beside each macro pin by query) is not
  written yet; the ECO's repair_design is the one that reaches them now.
- A whole `make signoff` from a clean checkout in one go has not been run.
  On this machine it would take about 6.5 h: synthesis 2 min, floorplan
  3, placement 25, the tree 12, global route and its repairs 15, detailed
  routing and antennas 90, finish and GDS 14, the ECO, and sign-off about
  3 h 5 min, of which the drc deck of the extra rules takes 2 h 54 min on
  one core (run 21). That is over the six hours of a session; the deck is
  sign-off's own, so the time has to come from the flow.
- SRAM read capture on run 27: +0.488 ns at bank 2's data macro, under the
  0.5 ns that the requirement asks (func and bist; `make own-final` on run
  27 passes 46 of its 48 own checks and misses these two). The flow's
  derate aims the read capture at about 0.6 ns, and run 27's global route
  estimate held it, but routing took 0.11 ns more.
- Run 27's drc, the logic and function groups and the whole sign-off run
  have not run on it, nor anything but sign-off's timing and layout groups
  on the ECO's database.
- The timing ECO (`make eco`, `flow/eco.tcl`, runs/014) routes, but on
  run 27 it left recovery (-0.009 ns), one shift hold path (-0.047 ns) and
  bank 1's A_DIN[45] worse than it found them, since its repairs after
  the first repair_design work on the placement estimate. Its legalization
  still moves some resized cells far (up to 249 um on run 27, 452 um on
  run 22).
- DRC: sign-off's drc on run 21's GDS (main and extra rules) counts one
  marker, Slt.c.TM2: the west VDD pad's 30 um strap, joined to a grid
  stripe, was 30.02 um wide, and metal over 30 um needs slits. Commit
  90fe791 makes the straps 26 um (run 22 on; its drc had not finished when
  this was written). The fill and strap faults of run 17's DRC are gone.
- Sign-off's top-layer item counts each port, which on this padded chip is
  its bond pad on TopMetal2, as a net above Metal5 (48 of them with
  signoff 1.6d, tried again on run 21). It stays open as a `tool:` row;
  `scripts/check_signal_layers.py` (run by `make own-final`) stands in for
  it.
- The supply check reads each feed point's current at the node nearest
  it, and sign-off feeds each point over a 30 um box that may hold more
  than one node: on run 21 the five VDD feed nodes carry 29.2 mA together.
  So the check holds each pad's straps to the rail's whole cell current
  instead (173.1 mA on VDD, a bound: sign-off's power makes about 92 mA),
  and the per-pad figure is not a measurement of the pad's share.
- Mutants: three survivors over all modules, listed in `tb/README.rst`.
- The BIST pin stage (commit 5b7cc52): after BIST leaves, the first
  functional access reaches the pins exactly two cycles after A_BIST_EN
  falls, the macros' minimum (it was three); an off-by-one in
  bist_expect's alignment is caught when the expectation comes a cycle
  late (every macro fails, in both benches and in `tests/cases`), but one
  a cycle early cannot show at any port, because in this March C-
  sequence the operation after each read expects the same value; the bank's port
  registers are single flops, so an upset in them during BIST can give a
  false fail; and the short wire from them to the macro pins, with the
  macro clock 0.6 to 0.9 ns early, may need hold buffers.
- Random start values (Verilator's `+verilator+rand+reset+2`): the SPI
  frame reset can be low from time 0 in a two-state run and never fall,
  so the SCK flops kept their start values (`resets` at seed 3 failed on
  SPI_MISO, and `bist_fault_tb` read `ID` as 0x0000 at 15 of 40 seeds).
  Both benches now give SCK one cycle inside the power-up reset, as a
  board's idle master may, and pass from random starts, zeros and all
  ones (`tb/README.rst`, Power-up; `tb/bist_fault.rst`). Sign-off's benches
  start from zeros and its mutant runs from all ones. No bench checks the
  command toggle's copies for disagreement at power-up.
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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow in build/flow, stage by stage; `make grt` also runs the hold repair at fast (`flow/global_route_hold.tcl`) |
| `make eco` | sign-off's extraction of the final database, then the timing ECO (`flow/eco.tcl`) and the flow's final report and GDS of its result |
| `make gds` | the GDS of the ECO (or, with `STAGE=base`, of the flow's final database) with seal ring and density fill (`scripts/finish_gds.py`) |
| `make signoff` | `signoff run` on the routed chip, then `make own-final`; `STAGE=base` signs off the flow's own final database (the default, `eco`, needs the ECO, which does not route yet) |
| `make own-final` | the project's own checks on the routed chip: SRAM paths, supply, TopMetal2, netlist simulations (sim/), upsets; `FINAL=`, `SIM=` and `SIGNOFF_OUT=` pick another run's database and sign-off output |
| `make views` | the hand-off views in build/views from the routed database and GDS that sign-off judges (`STAGE`): GDS with seal ring and fill, netlists with and without physical cells, SPEF and a Liberty model per corner, SDC per mode, a LEF abstract and the pad list; run 27's took 71 s (`make views STAGE=r27`, 20 views checked) |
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
| `doc/` | plan, interface, unit interfaces, design review, integration notes (`integration.rst`), pad list and bond map (`pads.rst`, `pads.csv`, generated by `flow/pad_table.tcl`) |
| `runs/` | table of runs and records of the runs that decided something; `runs/signoff.csv`, the figures that sign-off's record item holds later runs to, written by `signoff run --record` (run 21) |
| `scripts/` | the project's own checks on the layout, the GDS finishing, and the routed-length report (`route_detours.py`) |
| `sim/` | the project's netlist simulations: scan chains and shift, BIST, read latency, outputs after reset |
| `tests/` | the own checks' runs on damaged inputs (`own_checks.sh`, `sim_faults.sh`) |
