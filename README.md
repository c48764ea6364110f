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

<img src="doc/images/routed.png" width="360" alt="routed layout">

The picture is run 17 after detailed routing (RTL of commit 9e1c931, with
the flow's slew target that commit 485efef holds; run 17 predates the
pad-strap change of commit bfb4090): the three copies' bands in red, blue and green, three
triples in the south spine and one in the north spine, the single logic in
brown, the routing channels beside rows B and C kept free of cells, and the
blocked north-east square kept free for the next revision.

**Status: not signed off.** Run 17 is still the last routed chip with
sign-off figures: its logic, placement, macro, grid, antenna, power, IR and
LVS checks pass, timing, clocks, electrical and DRC stay open, and the
top-layer item of routing is a `tool:` row. Run 18 (RTL of commit f5b3275,
with registered FIFO heads, and the flow's new repairs) reached global
route with no overflow and read about -2.0 ns of setup on 65 endpoints in a
timing estimate at global route (run 17: -3.27 ns on 1,337 at sign-off).
Its detailed routing reached no violation, but the antenna rounds after it
had not finished when the session ended, so run 18 has no sign-off run and
no ECO yet (runs/010). Sign-off's drc has run on
run 17's GDS: density passes, and the fill-width, fill-spacing and
pad-strap markers it found are fixed in the scripts but not yet checked by
the deck. The whole sign-off run has not run. RTL freeze is not declared
(below).

## Targets and results

Figures are from run 17 unless the row names another run. Run 18's rows come from an estimate at global route (runs/010), not from sign-off.

| target | limit | result | from |
| --- | --- | --- | --- |
| link rate, both links, scrubber at full rate | at least 99% | 100% | bench `test=workload`, commit b43bc17 |
| read latency, rx_fifo to tx_fifo | at most 8 core cycles | 7 cycles over 152 reads on run 17's final netlist | `sim/netlist_sim.sh read_latency` |
| BIST, all eight macros | under 12,000 cycles | 5,133 cycles on run 17's final netlist, all eight pass (5,131 in the bench) | `sim/netlist_sim.sh bist` |
| no control output unknown after reset | four-state simulation | passes on run 17's final netlist (1,324 cycles and a read of every register) | `sim/netlist_sim.sh reset_outputs` |
| scan shift through every chain | every chain shifts | 16 chains from RX_DATA to TX_DATA shift at 25 MHz on run 17's final netlist | `sim/scan_chains.tcl`, `sim/netlist_sim.sh scan_shift` |
| upsets in mid-traffic (R7, R8, R9) | no data error or stall, counter moves | 5 of 5 runs pass (RTL of commit f5b3275, bench of b43bc17) | `make upsets` |
| testbench | every run passes | 17 of 17 items | sign-off `bench`, RTL of commit f5b3275 |
| coverage | 90% of lines and branches | 98.6% lines, 98.6% branches | sign-off `coverage`, RTL of commit f5b3275; CI runs it |
| mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30) and 75% (15 of 20) | sign-off `mutants`, RTL of commit f5b3275 |
| netlist simulation | sign-off gatesim | passes | sign-off `gatesim`, run 17 |
| synthesized cells, QUEUE_DEPTH 4 | 31,000 estimated, 62,000 planned ceiling, 93,000 allowed by sign-off | 72,514 counted by sign-off on run 17 (open against the ceiling); run 18's synthesis has 75,107 with the FIFO heads (not counted by sign-off) | sign-off `size`, run 17; flow, run 18 |
| starting utilization on the L | 46% | 46.1% on run 17, 46.8% on run 18 (L of 3,648,038 um2) | floorplans of runs 17 and 18 |
| copy separation | at least 20 um | 20.2 um (run 17) and 22.7 um (run 18) over all voted registers before global route | runs 17, 18 |
| scan chain lengths | within 10% | 16 chains of 408 or 409 flops, 124 lockup latches (run 17); 418 or 419, 118 latches (run 18) | runs 17, 18 |
| SRAM clock lead after the tree | 0.6 to 0.9 ns | 0.70 to 0.84 ns (run 17), 0.60 to 0.81 ns with the bank buffers (run 18), slow | runs 17, 18 |
| global route | no overflow | 0 (runs 17 and 18) | runs 17, 18 |
| detailed route and antennas | no violation | 0 routing violations; sign-off antenna passes (run 17); run 18 not finished | run 17 |
| setup, every mode and corner | no negative slack | -3.27 ns at slow in func and bist, 1,337 of 14,035 endpoints (open); SPI_MISO in shift passes. Run 18, estimate: -1.99 ns on 65 endpoints | sign-off `--only timing`, run 17; estimate, run 18 |
| hold and recovery | no negative slack | hold -0.52 ns at slow, -0.02 ns at fast; recovery -0.74 ns (open). Run 18, estimate: hold -1.74 ns at slow on the receive inputs, recovery -0.08 ns | sign-off, run 17; estimate, run 18 |
| slew, capacitance, fanout | Liberty and SDC limits | 246 pins over the slew limit at slow, 47 over capacitance, one clock root with fanout 16 (open) | sign-off, run 17 |
| clock slew and port skew | 150 ps at typ; 2% or 300 ps at ports | up to 495 ps on 73 clock pins; port skew in shift 1.45 ns (open) | sign-off, run 17 |
| top signal layer | Metal5 | every signal net on Metal1 to Metal5 by `scripts/check_signal_layers.py`; sign-off also counts 48 ports on their TopMetal2 bond pads (open, `tool:`; rerun with signoff 1.6d) | run 17 |
| static IR drop per rail | at most 3%, fed at the pads | passes at 106.4 mW on the workload | sign-off `--only power,ir`, run 17 |
| placement, macros, grid, parasitics, corners, sdc, constrained | sign-off | pass | sign-off, run 17 |
| exceptions | every exception matches a path | passes on CI's and run 18's placements with the bounds of commit 4c75422 (each clock's bound covers both other clocks) | sign-off `--early`, CI and run 18 |
| netlist checks: size, structure, equiv, rtl, crossings | sign-off | pass | sign-off `--only` logic group, run 17 |
| GDS with seal ring and density fill | kit density rules | density passes in sign-off's drc on run 17's GDS; the script of commit 281485d gives Metal2 42.3% (windows 28.5 to 65.3%) on it, with no fill under 1.0 um wide or 0.42 um from other fill by its own klayout check | sign-off `drc`, run 17; `scripts/finish_gds.py` |
| DRC | sign-off | run 17's GDS (9,832 s): fill width (M2Fil.a1, M4Fil.a1), fill spacing (M2Fil.b, M4Fil.b) and the old pad straps (TV2.a, TV2.b, TM2.b) fail; all three are fixed in the scripts, not yet checked by the deck (open) | sign-off `--only drc`, run 17 |
| LVS | sign-off | every item passes on run 17's GDS with seal ring and fill (1,694 s) | sign-off `--only lvs`, run 17 |
| SRAM path slack at slow | at least 0.5 ns in func and bist | read capture -0.77 ns, BIST write data -3.46 ns, address +2.00 ns (open) | `scripts/check_sram_paths.tcl`, run 17 |
| IR drop and current density at the pads | 3%, kit DC limits | 0.66% VDD, 0.57% VSS, at most 47.7% of the limit; five feed points not found in sign-off's current files (open) | `scripts/check_supply.tcl`, run 17 |
| TopMetal2 wide-line spacing | 5 um beside lines over 5 um wide | no violation | `scripts/check_topmetal2.py`, run 17's GDS |

Run 17 ran with 8 threads in every stage. Run 16's figures (RTL of commit
2b09907) are in runs/008 and runs/009.

## RTL freeze

Not declared. Two RTL changes that the sign-off runs called for are in:
commit 9e1c931 (the SPI falling-edge register takes CLK in TEST_MODE,
which cleared SPI_MISO's 1.74 ns miss in shift) and commit f5b3275 (a head
register in rx_fifo and tx_fifo, which took the read mux and the parity
tree apart; run 17 missed by 3.27 ns there). Coverage runs in CI. In run
18's estimate at global route the worst remaining path is again in
rx_fifo, from the read pointer's voter through the head register's select
(-1.99 ns on 18 endpoints), and the read pipeline's voter of copy 2 into
csr misses by 1.36 ns. Whether buffering after routing closes them is not
known until run 18 is routed and repaired; if not, the head select needs
a registered pointer decode, which is an RTL change.

## Open

- Run 18's detailed routing had not finished when the session ended: the
  main run reached no violation after 15 passes (about ten minutes a
  pass), and the antenna rounds' routing was still running. So run 18 has
  no final database, sign-off run, ECO, own checks or picture yet. Its
  placement ran with the flow of commit 45f7cd4 while the scan enable was
  still a four-period multicycle, and its tree and global route with the
  flow of commit 81944d7 (runs/010); a rebuild from the current commit
  places anew.
- Timing on run 17, the last sign-off figures (signoff/pending): setup
  -3.27 ns, recovery -0.74 ns, hold -0.52 ns, clock slew at typ, port skew
  in shift, slew, capacitance and one clock root's fanout. Run 18's
  estimate at global route: setup -1.99 ns on 65 endpoints, hold -1.74 ns
  at slow on the receive inputs (RX_CLK's tree reaches the link registers
  3.9 ns after the pin), to be repaired by the ECO.
- The timing ECO (`flow/eco.tcl`) has changed (one repair pass, unchanged
  cells locked while the new ones are legalized, global route may end with
  overflow, transmit ports' buffers sized up) but has not run; `make eco`,
  and so `make gds` and `make signoff`, have not been run through.
- DRC: sign-off's drc on run 17's GDS found the fill bars too narrow
  (M2Fil.a1, M4Fil.a1), fill shapes too close (M2Fil.b, M4Fil.b) and the
  old pad straps (TV2.a, TV2.b, TM2.b). The fill script and the straps are
  fixed, but the kit's deck has not run on a GDS made by them; it takes
  about 2.7 hours on this die.
- Own checks on run 17 (`tests/own_checks.sh final`): the SRAM read
  capture (-0.77 ns) and the BIST write data (-3.46 ns) miss the 0.5 ns
  margin, and the supply check finds no node of the grid within 1 um of
  five of the ten feed points in sign-off's current files, so those pads'
  straps are not judged. The netlist simulations, the scan shift, the
  upsets, TopMetal2 and the signal layers pass.
- Sign-off's top-layer item counts each port, which on this padded chip is
  its bond pad on TopMetal2, as a net above Metal5 (48 of them with
  signoff 1.6d). It stays open as a `tool:` row;
  `scripts/check_signal_layers.py` (run by `make own-final`) stands in for
  it.
- Cell count: at QUEUE_DEPTH 4, the smallest accepted depth, the netlist is
  2.3 times the estimate of 31,000 cells and above the planned ceiling of
  62,000, because every copy votes every state bit of all three copies
  (runs/001). The FIFO heads added 2,557 cells in run 18's synthesis.
  Sign-off's size check allows 93,000 and passes on run 17.
- Mutants: three survivors over all modules, listed in `tb/README.rst`.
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
| `scripts/` | the project's own checks on the layout, and the GDS finishing |
| `sim/` | the project's netlist simulations: scan chains and shift, BIST, read latency, outputs after reset |
| `tests/` | the own checks' runs on damaged inputs (`own_checks.sh`, `sim_faults.sh`) |
