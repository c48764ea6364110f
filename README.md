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

The pictures are run 34 (runs/021), whose ECO found nothing to repair, so
its final DEF and congestion report are the flow's (`make pictures
PICTURE_RUN=base` in the run's clone): on the left the three copies' bands
in red, blue and green, three triples in the south spine and one in the
north spine, the single logic in brown with rx_fifo's block under the
blocked north-east square, and the square kept free for the next revision;
on the right the congestion map.

**Status: not signed off. Sign-off's verdict on run 34, the latest run, is
SIGNOFF OPEN, and its one open item is a `tool:` row.** Run 34 (runs/021)
lays out the RTL of commit 96a4e94, which mends issue 25, with the flow of
commit 2b73bdd. Its synthesis and placement are run 33's, a `make gds` from
a clean clone of commit 96a4e94 whose files for those stages commit
2b73bdd keeps; run 33 itself was stopped in detailed routing after its
global route missed setup by 0.50 ns, and commit 2b73bdd's tree pass is the
fix. Run 34's tree, routing, ECO (nothing to repair) and GDS ran in a second
clone, 1 h 55 min from synthesis to the GDS. Then the `signoff` target's
steps ran in that clone at commit 2b73bdd: `signoff run -D stage=eco -j 6
--record` with `make own-sims` beside it and `make own-layout` after it.
Sign-off's verdict is SIGNOFF OPEN: 28 groups pass, drc, lvs, slack in
every mode and corner, mutants and gatesim among them; frozen, rebuilt,
levels and faults have nothing to judge, and the record item wrote the
run's figures to runs/signoff.csv. The one open item is sign-off's
top-layer item, which counts the chip's 48 signal bond pads on TopMetal2 as
nets above Metal5; `scripts/check_signal_layers.py` stands in for it and
finds every routed signal on Metal1 to Metal5. The project's netlist
simulations and its 64 layout checks pass on the run. Since commit 067f92d
sign-off leaves out the kit's extra DRC rules, as it does at a release of
this size, so they have not run on run 34's GDS (run 31 passed them). Only
SIGNOFF PASS is signed off. Release 1.0 below is run 31 on the RTL of
commit 373223d; the RTL has changed since, and run 34 is no release.

## Targets and results

Each row names its run. Run 34's rows come from its sign-off run
(build/signoff/delgany in the run's clone) and from `make own-sims` and
`make own-layout` on the same database and extraction. Rows that name
another run or commit come from that run.

| target | limit | result | from |
| --- | --- | --- | --- |
| link rate, both links, scrubber at full rate | at least 99% | 100% | bench `test=workload`, commit b43bc17 |
| read latency, rx_fifo to tx_fifo | at most 8 core cycles | 7 cycles over 152 reads on run 34's final netlist | `sim/netlist_sim.sh read_latency`, run 34 |
| BIST, all eight macros | under 12,000 cycles, a result per macro | 5,138 cycles on run 34's final netlist, all eight pass; with a planted coupling fault in macro 3 or a stuck bit in macro 6 exactly that macro fails (5,131 cycles in the RTL bench) | `sim/netlist_sim.sh bist`, run 34 |
| no control output unknown after reset | four-state simulation | passes on run 34's final netlist (1,324 cycles and a read of every register) | `sim/netlist_sim.sh reset_outputs`, run 34 |
| scan shift through every chain | every chain shifts | 16 chains from RX_DATA to TX_DATA shift at 25 MHz on run 34's final netlist | `sim/scan_chains.tcl`, `sim/netlist_sim.sh scan_shift`, run 34 |
| upsets in mid-traffic (R7, R8, R9) | no data error or stall, counter moves | 6 of 6 runs pass on the RTL of commit 96a4e94, `chain_skew` among them (no upset, one chain of every crossing a cycle late: every DISAGREE counter stays 0; on the RTL before commit 8441ace it fails with DISAGREE_SINGLE at 5,475 in traffic); an upset in a synchronizer chain is outvoted without a count; with the damaged voter (`--replace rtl/tmr_vote.sv=tests/cases/tmr_vote_unvoted.sv`) all 6 fail | `make upsets` (in run 34's `make own-sims`) |
| testbench | every run passes | 17 of 17 items | sign-off `bench`, run 34 (RTL of commit 96a4e94) |
| coverage | 90% of lines and branches | 98.6% lines, 98.7% branches | sign-off `coverage`, run 34; CI runs it |
| mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30, all by `delgany_tb`) and 90% (18 of 20) with `bist_fault_tb` as an extra bench (75%, 15 of 20, with `delgany_tb` alone, which is what a release counts), RTL of commit 96a4e94; survivors in `tb/README.rst` | sign-off `mutants`, run 34 |
| BIST fail path | the faulty macro's result bit and BIST_PASS low | `bist_fault_tb`: a stuck bit in macro 2 gives BIST_RESULT 0x04FB, in macro 7 0x807F, a coupling fault found only by the last read element in macros 4 and 1 gives 0x10EF and 0x02FD, BIST_PASS low each time, 0x00FF and BIST_PASS high without a fault; the MEN gap around A_BIST_EN checked at every macro; netlist BIST on run 22's final netlist fails exactly macro 3 (0x08F7) and macro 6 (0x40BF) with planted faults | `tb/bist_fault.rst`, `sim/README.rst` |
| netlist simulation | sign-off gatesim | passes (24 of 24 items, synthesized and final netlists) | sign-off `gatesim`, run 34 |
| synthesized cells, QUEUE_DEPTH 4 | 31,000 estimated; about 75,000 planned from the first synthesis; 93,000 allowed by sign-off | 74,931 counted by sign-off (75,213 on run 31); the estimate did not count per-bit voting in every copy, and the voters are about 46% of the cells | sign-off `size`, run 34 |
| starting utilization on the L | 46% | 46.9% (L of 3,648,889 um2); 58.8% of the L after the flow on run 34 | `scripts/check_floorplan.tcl`, run 34 |
| copy separation | at least 20 um | 20.64 um over all 1,624 keyed voted registers on run 34's final database, the FIFO pointer copies among them; every one of the 1,569 flip-flop triples behind the netlist's 85 voters is keyed (run 31's 20.16 um left out the 16 pointer triples) | `scripts/check_floorplan.tcl`, `scripts/voted_registers.py`, run 34 |
| scan chain lengths | within 10% | 16 chains of 424 flops, 73 lockup latches | `sim/scan_chains.tcl`, run 34 |
| SRAM clock lead after the tree | 0.6 to 0.9 ns | 0.66 to 0.85 ns at slow (placement estimate; target 0.82) | `flow/clock_tree.tcl`, run 34 |
| global route | no overflow | 0; the hold session ends at +0.15 ns setup and +0.09 ns hold on its own estimate (run 33: -0.50 ns setup) | run 34 |
| detailed route and antennas | no violation | none after 55 min of routing and its antenna rounds; the ECO changed nothing | sign-off `routing`, `antenna`, run 34 |
| setup, every mode and corner | no negative slack | +0.091 ns at slow in func and bist (copy 1's queue into copy 0's scheduler); on sign-off's extraction of the flow's routed database every mode and corner kept 0.03 ns, so the ECO repaired nothing (run 31: +0.006 ns after its ECO) | sign-off `slack`, run 34 |
| hold and recovery | no negative slack | hold +0.034 ns at slow in func and bist (`RX_DATA[14]` into `link_rx`), +0.112 ns at fast, +0.163 ns at typ, +0.098 ns at fast in shift; recovery passes (run 31: +0.080 ns) | sign-off `slack`, run 34 |
| slew, capacitance, fanout | Liberty and SDC limits | pass | sign-off `electrical`, run 34 |
| clock slew and port skew | 150 ps at typ; 2% or 300 ps at ports | pass | sign-off `clocks`, `slack`, run 34 |
| clock slew on the routed chip, every mode and corner | register clock pins 150 ps at typ and fast and 200 ps at slow (the tree's target); macro clock pins 476 ps (their Liberty) | passes in all 9: register clock pins at most 157.3 ps at slow, 122.6 ps at typ and 102.0 ps at fast (6,857 pins, the lockup latches included); macro clock pins at most 149.8, 108.9 and 84.6 ps (bank 2's data macro); the tree's own pins reported, up to 509.8 ps at slow at the input of the CLK tree's first buffer, which its pad drives (Open) | `scripts/check_clock_slew.tcl` (`make own-layout`), run 34 |
| top signal layer | Metal5 | sign-off counts the 48 signal ports on their TopMetal2 bond pads as nets above Metal5 (open, `tool:`, runs 17 to 34 with signoff 1.6d); `scripts/check_signal_layers.py` finds the signal wiring of all 93,538 routed signal nets on Metal1 to Metal5 and none in the blocked square | sign-off and own check, run 34 |
| static IR drop per rail | at most 3%, fed at the pads | passes | sign-off `power`, `ir`, run 34 |
| placement, macros, grid, parasitics, corners, sdc, constrained, exceptions | sign-off | pass | sign-off, run 34 |
| netlist checks: size, structure, equiv, rtl, crossings | sign-off | pass | sign-off, run 34 |
| DRC | sign-off | the main rules and density pass on run 34's GDS with seal ring and fill (3 of 3 items, 1,954 s); the kit's extra rules were left out (`extra_rules = false`, as at a release of this size), and last passed on run 31's GDS; 1,024 markers inside the kit's pad cells, where a bond pad meets its I/O cell (Pad.fR), noted by sign-off and not counted | sign-off `drc`, run 34 |
| LVS | sign-off | every item (22) passes on run 34's GDS with seal ring and fill (2,710 s) | sign-off `lvs`, run 34 |
| SRAM path slack at slow | at least 0.5 ns in func and bist | read capture +0.712 ns in func and bist, address +2.30 ns and write data +3.05 ns in func | `scripts/check_sram_paths.tcl` on run 34's extraction |
| IR drop and current density at the pads | 3%, kit DC limits | 0.58% on VDD and 0.60% on VSS; at most 4.8% of the limit; every pad's straps carry the rail's whole cell current (154.3 mA on VDD) | `scripts/check_supply.tcl`, run 34 |
| TopMetal2 wide-line spacing | 5 um beside lines over 5 um wide | no violation | `scripts/check_topmetal2.py`, run 34's GDS |

Run 21 ran placement and the tree with 4 threads, global route with 6 and
detailed routing with 12, which the Makefile pins (PLACE_CORES, GRT_CORES,
ROUTE_CORES), since the placer and router give other results at other
thread counts. Runs 17 to 19 are in runs/009 to runs/012.

## Release 1.0

| item | release 1.0 |
| --- | --- |
| release commit | commit f79c05d, which commits run 31's runs/signoff.csv; the commits after it up to 5c316b0 change only README.md, doc/ and runs/, and issue 25's commits from 8441ace on change the RTL, the flow and the checks (run 34 above) |
| RTL | commit 373223d (frozen) |
| run of record | run 31 (runs/019): `make signoff SIGNOFF_FLAGS=--record` from a clean clone of commit 8d4e71c, whose flow, constraints and sign-off configuration the release commit keeps; the release commit adds the own clock slew check and the shared SPEF reading of the views (commit e89cf72) |
| verdict | SIGNOFF OPEN: 28 groups passed; open: routing (its `tool:` row); not applicable: frozen, rebuilt, levels, faults, record (the record item wrote the 17 figures) |
| own checks | netlist simulations (`make own-sims`) pass in the run; layout checks 48 of 48 in the run, and 60 of 60 with the release commit's `make own-layout` on the same database and extraction |
| hand-off views | `make views VIEW_EXTRACTION=build/signoff/delgany` after `make signoff`, in the same checkout: 20 views in build/views (GDS with seal ring and fill, netlists with and without the physical cells, SPEF and a Liberty model for each of the three corners, SDC for func, bist and shift beside the source constraints, LEF abstract, pad list and bond map); run 31's took 77 s at the release commit. Without `VIEW_EXTRACTION` the target extracts the database again with sign-off's parasitics group. None is committed but doc/pads.csv and doc/pads.rst |
| release run | `signoff run signoff/delgany.toml -D stage=eco --release -j 6` on run 31's final database and GDS, in a clean clone of commit 1e81333 (the release commit's files and its runs/signoff.csv), 32 min (runs/020): SIGNOFF FAIL, 29 groups passed; failed: routing, on its `tool:` row alone; not applicable: frozen, rebuilt, levels, faults. record passed 19 of 19 items against the committed runs/signoff.csv; mutants passed with the design's own bench alone (90% of 30, 75% of 20 in control); drc passed its main rules and density, and at a release of over 10,000 cells sign-off does not run the kit's extra rules (run 31's own sign-off run passed all six of their decks) |
| clean rebuild | run 32 (runs/020): `make gds` from a clean clone of commit 1e81333 with an empty build folder, 2 h 11 min; its placement, tree, route guides and the flow's and the ECO's final DEF and netlist are byte for byte run 31's, and its GDS with seal ring and fill differs only in its dates. The `signoff` target's steps at `--release` on it (without a second ECO): SIGNOFF FAIL on the `tool:` row alone, with run 31's figures character for character and record passing; own simulations pass; layout checks 60 of 60; `make views` 20 views in 61 s, the same as run 31's but for the dates in the SPEF and GDS |
| pending | signoff/pending: `delgany:routing`, a `tool:` row (the top-layer item counts the 48 signal bond pads on TopMetal2 as nets above Metal5; `scripts/check_signal_layers.py` stands in) |
| integration | doc/integration.rst (supplies, resets, link and SPI timing, registers, BIST, scan, views, open items), doc/pads.rst |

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

Issue 25 changed the RTL after release 1.0: commit 8441ace leaves the
votes of separate synchronizers of one signal out of the disagreement
counters, and commit 96a4e94 has csr count nothing in the first cycle in
which all three copies have left reset, both because synchronizer chains
can resolve one change a cycle apart with no upset. Run 34 is laid out on
that RTL.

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

- Run 34 is not one make from a clean checkout. Its synthesis and
  placement are run 33's (a clean clone of commit 96a4e94, whose files for
  those stages commit 2b73bdd keeps), copied into a second clone, where
  `make grt` and `make -o grt gds` ran the tree onward, since the `grt`
  target would have run its hold session a second time; the `signoff`
  target's steps then ran one after the other. A whole `make signoff
  SIGNOFF_FLAGS=--record` from a clean clone of the current commit has not
  run. Run 34's parts took 1 h 55 min to the GDS and 45 min of sign-off,
  against run 31's one make of 6 h 10 min.
- The kit's extra DRC rules are left out of every sign-off run since
  commit 067f92d, as sign-off leaves them out at a release of this size,
  because their deck 0 runs on one core for about 2 h 30 min. They did not
  run on run 34's GDS; run 31 passed all six decks on its own.
- Setup on run 34 is +0.091 ns and hold +0.034 ns (an input, `RX_DATA[14]`
  into `link_rx`, at slow), the ECO finding nothing under its 0.03 ns
  margin. The ECO runs once and does not check its own result before
  sign-off.
- The late-leaf pass of the tree (commit 2b73bdd) moved 28 leaves on
  run 34 by a predicted arrival of 0.3 ns per mm; it has run on this one
  placement only.
- With issue 25's mend an upset in a synchronizer chain (FIFO pointer
  crossings, reset synchronizers, `init_done`, the SPI command toggle) is
  outvoted and counts nothing, so a chain that stays broken is never
  reported. csr also counts nothing in the first cycle in which all three
  copies have left reset, which hides any disagreement there (mutant 100
  of sign-off's draw survives for this reason). `chain_skew` runs one seed
  and lags a chain by exactly one cycle.
- The clock range of `doc/interface.rst` (RX_CLK 25 to 100 MHz, CLK 80 to
  117.5 MHz, any ratio) rests on the crossings being ratio-free; the chip
  is timed and simulated only at 100 and 117.5 MHz.
- `scripts/finish_gds.py` prints a density window under the kit's minimum
  as a note and does not stop; sign-off's density items judge it.
- Clock slew is judged at the sinks: sign-off's clocks item at the
  register clock pins at typ, and `scripts/check_clock_slew.tcl` at the
  register and macro clock pins at every corner. Inside the tree the
  slowest edges on run 34 are at the roots: the input of the CLK tree's
  first buffer, driven by its pad cell, reads 509.8 ps at slow, 308.3 ps
  at typ and 242.2 ps at fast (run 31: 428.5 ps at slow). The macro clock
  pins read up to 149.8 ps at slow (bank 2's data macro), inside the
  macros' 476 ps. No limit in the specification or the SDC
  binds these pins beyond the Liberty limits that sign-off's electrical
  item applies.
- Sign-off's top-layer item counts each port, which on this padded chip is
  its bond pad on TopMetal2, as a net above Metal5 (48 of them with
  signoff 1.6d, tried again on run 34). It stays open as a `tool:` row;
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
- Mutants: four survivors over all modules and two in control logic, listed in
  `tb/README.rst`; survivor 15 (a `tx_fifo` used-count bit) and 100 (the
  csr hold-off above) are new in this draw.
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
| `make views` | the hand-off views in build/views from the routed database and GDS that sign-off judges (`STAGE`): GDS with seal ring and fill, netlists with and without physical cells, SPEF and a Liberty model per corner, SDC per mode, a LEF abstract and the pad list; `VIEW_EXTRACTION=build/signoff/delgany` takes the extraction of the `make signoff` run before it (run 31: 20 views checked in 77 s; not run on run 34) |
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
| `runs/` | table of runs and records of the runs that decided something; `runs/signoff.csv`, the figures that sign-off's record item holds later runs to, written by `signoff run --record` (run 34) |
| `scripts/` | the project's own checks on the layout, the GDS finishing, and the routed-length report (`route_detours.py`) |
| `sim/` | the project's netlist simulations: scan chains and shift, BIST, read latency, outputs after reset |
| `tests/` | the own checks' runs on damaged inputs (`own_checks.sh`, `sim_faults.sh`) |
