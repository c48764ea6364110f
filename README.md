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

**Status: not signed off.** Run 28 (runs/016; flow of commit da0fddb on
run 27's placement, RTL of commit 373223d) is the best routed run so far.
On sign-off's timing and layout groups (`signoff run -D stage=r28 --only
...`, build/signoff/r28_timing) setup, hold, recovery and removal pass in
every mode and corner (setup +0.010 ns at slow, hold +0.036 ns), and so
do port skew, placement, grid, parasitics, corners, macros and the SDC
checks; the SRAM read capture keeps +0.565 ns (own check). Open on run 28
are clock slew on 3 pins of one tree net (547 ps at typ against 150), 6
SRAM input pins over the slew limit and 3 outputs over capacitance at
slow, one antenna net (ratio 211.7 against 200), one Metal5 short left by
the router, and the top-layer item of routing, a `tool:` row. What closed
timing is the transmit FIFO's entry clocks balanced to the register
leaves (they were 0.9 to 1.2 ns early) and global route's repair on an
estimate scaled to sign-off's extraction (the kit's values read the worst
endpoints 0.55 ns too good). Sign-off's drc on run 27's GDS proves the
26 um pad straps (the main rules pass) but finds one Metal5 density
window at 24.946% against 25% (fill pass added in commit de21012), and its
one-core deck of the extra rules did not end in 180 min (patience 4 from
de21012). Run 28's drc, lvs, power and the logic and function groups have
not run; the last whole sign-off run is run 21's (build/signoff/r21,
runs/013). No run of record exists.

The timing ECO (`make eco`) routes (runs/014): on run 27 it routed to no
violation in 56 min, but left recovery, one shift hold path and one SRAM
pin worse than it found them (build/signoff/eco_timing). It has not run
on run 28.

## Targets and results

Each row names its run. Run 28's rows come from sign-off's timing and
layout groups on the flow's own final database of run 28, before any ECO
(build/signoff/r28_timing, runs/016), and the project's SRAM path check on
its extraction. Run 27's rows come from the same groups and the project's
own checks on run 27 (build/signoff/r27_timing, runs/015), and its drc
from sign-off's drc alone (build/signoff/r27_drc). Run 21's rows come from
the whole sign-off run on the flow's own final database of run 21
(build/signoff/r21, runs/013). Run 21 is the RTL of commit 373223d with
the flow of commit 1e6dd05, run 27 the same RTL with the flow of commit
15e4a9c, run 28 the same RTL with the flow of commit da0fddb from run 27's
placement.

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
| SRAM clock lead after the tree | 0.6 to 0.9 ns | 0.80 to 0.87 ns at slow (placement estimate; target 0.82) | `flow/clock_tree.tcl`, run 28 |
| global route | no overflow | 0 after the repairs on its parasitics, now scaled to sign-off (127 setup endpoints repaired) | run 28 |
| detailed route and antennas | no violation | one Metal5 short (net41206 to VSS) and one antenna net (ratio 211.7) left after 104 min of routing and five antenna rounds (open); run 27: none, 62 min and two rounds | sign-off `routing`, `antenna`, run 28 |
| setup, every mode and corner | no negative slack | passes: +0.010 ns at slow in func and bist (run 27: -0.275 ns on 36 endpoints; run 21: -1.04 ns on 61) | sign-off, run 28 |
| hold and recovery | no negative slack | pass in func, bist and shift at all three corners: hold +0.036 ns (shift, fast), recovery +0.155 ns (run 27: +0.0002 ns; run 21: hold -1.01 ns) | sign-off, run 28 |
| slew, capacitance, fanout | Liberty and SDC limits | 6 SRAM input pins over the slew limit at slow (bank 3's A_DIN[20], 0.70 ns against 0.595), 1 at typ and fast, 3 SRAM outputs over capacitance (bank 2's check A_DOUT[11], 72.7 fF against 64); fanout passes (open; run 27: 9 and 2) | sign-off, run 28 |
| clock slew and port skew | 150 ps at typ; 2% or 300 ps at ports | clock slew up to 547 ps on 3 of 6,859 clock pins (copy 2's queue, one tree net whose buffer stands 500 um from its sinks; open; run 27: 204 ps on 2); port skew passes | sign-off, run 28 |
| top signal layer | Metal5 | sign-off counts the 48 signal ports on their TopMetal2 bond pads as nets above Metal5 (open, `tool:`, runs 17 to 28 with signoff 1.6d); `scripts/check_signal_layers.py` finds the signal wiring of all 93,395 routed nets on Metal1 to Metal5 and none in the blocked square on run 27 | sign-off and own check, run 27 |
| static IR drop per rail | at most 3%, fed at the pads | passes at 110.9 mW on the workload (run 21: 110.1 mW) | sign-off `power`, `ir`, run 27 (build/signoff/r27_ir) |
| placement, macros, grid, parasitics, corners, sdc, constrained, exceptions | sign-off | pass | sign-off, run 28 |
| netlist checks: size, structure, equiv, rtl, crossings | sign-off | pass | sign-off, run 21 |
| DRC | sign-off | run 27's GDS (11,304 s): the main rules pass, so run 21's Slt.c.TM2 is gone with the 26 um straps; density M5Fil.h, one 800 um window at 24.946% of Metal5 against 25% (open; fill pass in commit de21012, 26.8% by the fill script's count, not yet through drc); the extra rules' decks 1 to 5 pass, deck 0 timed out at 180 min (open); Pad.fR on the kit's bond pads noted by sign-off and not counted | sign-off `drc`, run 27 (build/signoff/r27_drc) |
| LVS | sign-off | every item (22) passes on run 27's GDS with seal ring and fill (2,571 s; run 21: 3,636 s) | sign-off `lvs`, run 27 (build/signoff/r27_lvs) |
| SRAM path slack at slow | at least 0.5 ns in func and bist | read capture +0.565 ns in func and bist (run 27: +0.488 ns), functional address +2.32 ns and write data +2.83 ns, BIST address +4.62 ns and write data +2.54 ns | `scripts/check_sram_paths.tcl` on run 28's extraction |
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

- Run 28 without an ECO (signoff/pending, runs/016): clock slew on 3 pins
  of one tree net (547 ps at typ), 6 SRAM input pins over the slew limit
  and 3 SRAM outputs over capacitance, one antenna net and one Metal5
  short. The SRAM pins' drivers and repeaters (`flow/macro_pin_drivers.tcl`)
  work from the global route's estimate, which read exactly these pins low
  (bank 3's A_DIN[20] 0.33 ns there, 0.70 ns at sign-off). On the
  failing nets the SRAM antenna diodes have become long stubs (bank 2's
  check A_DOUT[11]: its buffer 38 um away, its diode 267 um away): 619 of
  the 1,863 diodes end 50 um or more from any other pin of their net on
  run 28's final database, 305 after the tree (runs/016). Putting each
  diode back beside the pin it guards after every repair is the next fix. The buffer split for register clock pins over 0.2 ns of slew
  (commit de21012) came after run 28's tree: on its tree database it
  brought 5 of 8 pins under the figure, and 3 kept theirs, which is not
  understood.
- Detailed routing of run 28 took 104 min and five antenna rounds (2 h 54
  min for the route stage; run 27: 1 h 28 min), with the same global
  usage; the cause is not found.
- A whole `make signoff` from a clean checkout in one go has not been run,
  and on this machine it does not fit in a session: synthesis 2 min,
  floorplan 3, placement 25, the tree 15, global route and its repairs 21,
  detailed routing and antennas 90 to 174, finish and GDS 13, the ECO
  about 56, and sign-off about 3 h 5 min, of which the one-core drc deck
  of the extra rules takes 2 h 54 min (run 21) and over 3 h beside other
  work (run 27). The make target now runs the netlist simulations beside
  sign-off (`own-sims`) and the layout checks after it (`own-layout`).
- Run 28's drc, lvs, power and the logic and function groups have not
  run, nor has the ECO on run 28. Its netlist simulations pass (reset
  outputs, BIST in 5,138 cycles with exactly the faulty macro failing,
  read latency 7, 16 chains shifting, fault cases, upsets; runs/016).
- The timing ECO (`make eco`, `flow/eco.tcl`, runs/014) routes, but on
  run 27 it left recovery (-0.009 ns), one shift hold path (-0.047 ns) and
  bank 1's A_DIN[45] worse than it found them, since its repairs after
  the first repair_design work on the placement estimate. Its legalization
  still moves some resized cells far (up to 249 um on run 27, 452 um on
  run 22).
- DRC (run 27's GDS): the Metal5 density window and the extra rules' deck
  0 (above). `scripts/finish_gds.py` prints a window under the kit's
  minimum as a note and does not stop; it printed run 27's Metal5 window
  (24.9%) before sign-off found it.
- Sign-off's top-layer item counts each port, which on this padded chip is
  its bond pad on TopMetal2, as a net above Metal5 (48 of them with
  signoff 1.6d, tried again on run 28). It stays open as a `tool:` row;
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
| `make signoff` | `signoff run -j $(SIGNOFF_JOBS)` (6) on the routed chip with `make own-sims` beside it, then `make own-layout`; `STAGE=base` signs off the flow's own final database (the default, `eco`, the ECO's) |
| `make own-final` | `own-layout` (SRAM paths, supply, TopMetal2, signal layers, floorplan on the routed chip; reads sign-off's output) and `own-sims` (netlist simulations in sim/, fault cases, upsets); `FINAL=`, `SIM=` and `SIGNOFF_OUT=` pick another run's database and sign-off output |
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
