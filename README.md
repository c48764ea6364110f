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

The pictures are run 30 after the ECO (RTL of commit 373223d, the whole
flow of commit 6cc3902 from a clean clone, the ECO of commit 63b59da;
drawn by `flow/layout_image.py` from its final DEF and scaled from the
ECO's final congestion report, the commands of `make pictures` pointed at
the run's clone): on the left the three copies' bands in red, blue and
green, three triples in the south spine and one in the north spine, the
single logic in brown with rx_fifo's block under the blocked north-east
square, and the square kept free for the next revision; on the right the
congestion map.

**Status: not signed off; no run of record yet.** Run 30 (runs/018; RTL
of commit 373223d) is the whole flow of commit 6cc3902 from a clean clone
at the Makefile's thread counts, with the ECO of commit 63b59da run by
hand on its final database (the run's own make was stopped at the older
ECO, so it is not a run of record). On that database sign-off's slack
item passes in every mode and corner for the first time (setup +0.006 ns
at slow, hold +0.080 ns at fast), and so do electrical, clocks, antenna,
sdc, constrained, exceptions, crossings, power, ir, placement, grid,
macros, parasitics, corners, gatesim, lvs (22 items), mutants and the
netlist groups; routing is open only on its `tool:` row. Its drc had not
ended when this was written (run 28's GDS passes every drc item). The
project's netlist simulations and 48 layout checks pass on it. The flow's own routed database left setup at -0.118 ns on 4
endpoints and no hold endpoint under 0.03 ns: the tree pass of commit
37b8c02 took the detours out of the clock tree and the hold margin of
0.15 ns covered the routed wires; the ECO sized two buffers and routed 4
nets again. The run of record is the next step: one `make signoff` from
a clean checkout of the commit that holds this README, with
`SIGNOFF_FLAGS=--record`, which by run 30's stage times takes about
6 h 30 min on this machine (runs/018).

## Targets and results

Each row names its run. Run 30's rows come from the whole sign-off run on
run 30's routed database after the ECO of commit 63b59da, run by hand
(build/signoff/delgany in the run's clone, runs/018), and from the
project's netlist simulations and layout checks on it. Run 30 is the RTL
of commit 373223d with the flow of commit 6cc3902, run from synthesis in
a clean clone. Run 30's drc, levels, goals, faults and record items had
not ended when this was written; rows that name run 29 or run 28 come
from their runs (runs/017).

| target | limit | result | from |
| --- | --- | --- | --- |
| link rate, both links, scrubber at full rate | at least 99% | 100% | bench `test=workload`, commit b43bc17 |
| read latency, rx_fifo to tx_fifo | at most 8 core cycles | 7 cycles over 152 reads on run 30's final netlist | `sim/netlist_sim.sh read_latency`, run 30 |
| BIST, all eight macros | under 12,000 cycles, a result per macro | 5,138 cycles on run 30's final netlist, all eight pass; with a planted coupling fault in macro 3 or a stuck bit in macro 6 exactly that macro fails (5,131 cycles in the RTL bench) | `sim/netlist_sim.sh bist`, run 30 |
| no control output unknown after reset | four-state simulation | passes on run 30's final netlist (1,324 cycles and a read of every register) | `sim/netlist_sim.sh reset_outputs`, run 30 |
| scan shift through every chain | every chain shifts | 16 chains from RX_DATA to TX_DATA shift at 25 MHz on run 30's final netlist | `sim/scan_chains.tcl`, `sim/netlist_sim.sh scan_shift`, run 30 |
| upsets in mid-traffic (R7, R8, R9) | no data error or stall, counter moves | 5 of 5 runs pass on the RTL of commit 373223d; with the damaged voter (`--replace rtl/tmr_vote.sv=tests/cases/tmr_vote_unvoted.sv`) all 5 fail, as they must, on 5b7cc52 | `make upsets` (beside run 30's sign-off) |
| testbench | every run passes | 17 of 17 items | sign-off `bench`, run 30 (RTL of commit 373223d) |
| coverage | 90% of lines and branches | 98.6% lines, 98.6% branches (RTL of commit 5b7cc52); passes on 373223d | sign-off `coverage`, run 30; CI runs it |
| mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30) and 90% (18 of 20) with `bist_fault_tb` as an extra bench (75%, 15 of 20, with `delgany_tb` alone, which is what a release counts), RTL of commit 373223d | sign-off `mutants`, run 30 |
| BIST fail path | the faulty macro's result bit and BIST_PASS low | `bist_fault_tb`: a stuck bit in macro 2 gives BIST_RESULT 0x04FB, in macro 7 0x807F, a coupling fault found only by the last read element in macros 4 and 1 gives 0x10EF and 0x02FD, BIST_PASS low each time, 0x00FF and BIST_PASS high without a fault; the MEN gap around A_BIST_EN checked at every macro; netlist BIST on run 22's final netlist fails exactly macro 3 (0x08F7) and macro 6 (0x40BF) with planted faults | `tb/bist_fault.rst`, `sim/README.rst` |
| netlist simulation | sign-off gatesim | passes (24 of 24 items, synthesized and final netlists) | sign-off `gatesim`, run 30 |
| synthesized cells, QUEUE_DEPTH 4 | 31,000 estimated; about 75,000 planned from the first synthesis; 93,000 allowed by sign-off | 75,213 counted by sign-off on run 21 (passes `size`, again on run 29); the estimate did not count per-bit voting in every copy, and the voters are about 46% of the cells | sign-off `size`, run 21 |
| starting utilization on the L | 46% | 46.9% (L of 3,648,889 um2); 59.0% of the L after the flow and the ECO on run 30 | `scripts/check_floorplan.tcl`, run 30 |
| copy separation | at least 20 um | 20.16 um over all voted registers on run 30's final database | `scripts/check_floorplan.tcl`, run 30 |
| scan chain lengths | within 10% | 16 chains of 423 or 424 flops | `sim/scan_chains.tcl`, run 30 |
| SRAM clock lead after the tree | 0.6 to 0.9 ns | 0.65 to 0.82 ns at slow (placement estimate; target 0.82) | `flow/clock_tree.tcl`, run 30 |
| global route | no overflow | 0 after the repairs on its parasitics, scaled to sign-off (181 setup endpoints repaired) | run 30 |
| detailed route and antennas | no violation | none after 91 min of routing beside other runs and one antenna round; the ECO's reroute of 4 nets ends with none | sign-off `routing`, `antenna`, run 30 |
| setup, every mode and corner | no negative slack | +0.006 ns at slow in func and bist (north decoder 0's `state_q[253]`); the flow's own routed database read -0.118 ns on 4 endpoints, and the ECO sized two buffers (run 29: -0.026 ns; run 21: -1.04 ns on 61) | sign-off `slack`, run 30 |
| hold and recovery | no negative slack | hold +0.080 ns at fast, +0.176 ns at typ, +0.322 ns at slow in func and bist and +0.336 ns at slow in shift; recovery passes (run 29: -0.0175 ns) | sign-off `slack`, run 30 |
| slew, capacitance, fanout | Liberty and SDC limits | pass | sign-off `electrical`, run 30 |
| clock slew and port skew | 150 ps at typ; 2% or 300 ps at ports | pass | sign-off `clocks`, `slack`, run 30 |
| top signal layer | Metal5 | sign-off counts the 48 signal ports on their TopMetal2 bond pads as nets above Metal5 (open, `tool:`, runs 17 to 30 with signoff 1.6d); `scripts/check_signal_layers.py` finds the signal wiring of all 94,074 routed nets on Metal1 to Metal5 and none in the blocked square | sign-off and own check, run 30 |
| static IR drop per rail | at most 3%, fed at the pads | passes | sign-off `power`, `ir`, run 30 |
| placement, macros, grid, parasitics, corners, sdc, constrained, exceptions | sign-off | pass | sign-off, run 30 |
| netlist checks: size, structure, equiv, rtl, crossings | sign-off | pass | sign-off, run 30 |
| DRC | sign-off | every item passes on run 28's GDS with seal ring and fill (14,563 s beside other runs): the main rules, density (the Metal5 fill pass of commit de21012 closes run 27's window at 24.946%) and all six decks of the extra rules, deck 0 included; Pad.fR on the kit's bond pads noted by sign-off and not counted. Run 30's drc had not ended when this was written | sign-off `drc`, run 28 (build/signoff/r28_drc) |
| LVS | sign-off | every item (22) passes on run 30's GDS with seal ring and fill (3,731 s) | sign-off `lvs`, run 30 |
| SRAM path slack at slow | at least 0.5 ns in func and bist | read capture +0.599 ns in func and bist, address +2.24 ns and write data +3.13 ns in func | `scripts/check_sram_paths.tcl` on run 30's extraction |
| IR drop and current density at the pads | 3%, kit DC limits | 0.60% on VDD and 0.60% on VSS, at most 43.4% of the limit; every pad's straps carry the rail's whole cell current (159.8 mA on VDD) | `scripts/check_supply.tcl`, run 30 |
| TopMetal2 wide-line spacing | 5 um beside lines over 5 um wide | no violation | `scripts/check_topmetal2.py`, run 30's GDS |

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

- No run of record exists. Run 30 stopped at the ECO of commit 6cc3902
  (the whole-chip repair that made runs 27 and 29 worse), and the ECO of
  commit 63b59da ran on its final database by hand (runs/018). Stage times
  of run 30, from a clean clone: synthesis to the flow's GDS 2 h 44 min
  (routing 91 min beside other runs; run 29 routed in 65), sign-off's
  extraction for the ECO 9 min, the ECO 41 min (of which the router's pin
  access twice, about 15 min), the GDS with seal ring and fill 5 min, the
  whole sign-off run about 3 h (bound by the extra rules' deck 0 on one
  core, 2 h 54 min on run 21's GDS), and the layout checks after it
  10 min: about 6 h 30 min in all, over the six hours the issue asks for.
  Nothing has been cut yet. Where the time goes: the drc deck (about
  45%), detailed routing (15 to 25%), the ECO (10%).
- Setup on run 30 after the ECO is +0.006 ns. The ECO aims at 0.03 ns on
  sign-off's extraction, and its trial on the extraction predicted
  +0.10 ns for north decoder 0's `state_q[253]`; the sized buffer's nets,
  routed again, took the difference. The ECO runs once and does not
  check its own result before sign-off.
- Run 30's drc and its levels, goals, faults and record groups had not
  ended when this was written (its lvs and mutants pass). Run 28's GDS
  passes every drc item. Run 30's record item is expected to fail, since
  its figures moved more than 2% from run 21's in runs/signoff.csv (setup
  from -1.04 to +0.006 ns, cell area by 3.5%); the run of record writes
  that file anew with `--record`. `scripts/finish_gds.py` prints a density
  window under the kit's minimum as a note and does not stop.
- Sign-off's top-layer item counts each port, which on this padded chip is
  its bond pad on TopMetal2, as a net above Metal5 (48 of them with
  signoff 1.6d, tried again on run 29). It stays open as a `tool:` row;
  `scripts/check_signal_layers.py` (run by `make own-layout`) stands in
  for it.
- The buffer split for register clock pins over 0.2 ns of slew (commit
  de21012) put 2 buffers on run 29's tree, and clock slew passes; why 3 of
  8 pins kept their slew in a trial on run 28's tree is not understood.
- The SRAM antenna diodes are checked by no sign-off item: sign-off reads
  no antenna values for the macros' pins. A stricter copy of the kit's
  antenna deck, which counts a diode only where a layer already joins it,
  was run once on run 29's GDS as a probe: 2 gates at ratios 200.3 and
  200.4 against 200, inside the 220 that `signoff help closing` says may
  stand (runs/017). It is not a project check.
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
| `make signoff` | `signoff run -j $(SIGNOFF_JOBS)` (6) on the routed chip with `make own-sims` beside it, then `make own-layout`; `STAGE=base` signs off the flow's own final database (the default, `eco`, the ECO's) |
| `make own-final` | `own-layout` (SRAM paths, supply, TopMetal2, signal layers, clock slew in every mode and corner, floorplan on the routed chip; reads sign-off's output) and `own-sims` (netlist simulations in sim/, fault cases, upsets); `FINAL=`, `SIM=` and `SIGNOFF_OUT=` pick another run's database and sign-off output |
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
