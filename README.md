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

<img src="doc/images/clock_tree.png" width="360" alt="layout after the clock tree">

The picture is run 12 after the clock tree (commit 68e2c0b with the flow of
the commits after it): the three copies' regions in red, blue and green
across the two spines between the bank rows, the single logic in brown, and
the blocked north-east square kept free for the next revision.

**Status: not signed off.** RTL, testbench, scan chains and the flow through
the clock tree exist at full size. Global route overflows in the south
spine (runs/007), so there is no routed database, no GDS and no whole
sign-off run yet; those checks stand open in `signoff/pending`.

## Targets and results

| target | limit | result | from |
| --- | --- | --- | --- |
| link rate, both links, scrubber at full rate | at least 99% | 100% | bench `test=workload`, runs/006 |
| read latency, rx_fifo to tx_fifo | at most 8 core cycles | 7 cycles over 152 reads, netlist simulation of run 12 after the tree | `sim/netlist_sim.sh read_latency` |
| BIST, all eight macros | under 12,000 cycles | 5,133 cycles in netlist simulation of run 12 after the tree, all eight pass; 5,131 on the RTL | `sim/netlist_sim.sh bist`, bench `test=bist` |
| no control output unknown after reset | four-state simulation | SPI_MISO is X while three status registers are read, 34 errors (open) | `sim/netlist_sim.sh reset_outputs`, run 12 after the tree |
| upsets in mid-traffic (R7, R8, R9) | no data error or stall, counter moves | 5 of 5 runs pass on the RTL | `make upsets` |
| testbench | every run passes | 12 of 12 | `make bench` |
| coverage | 90% of lines and branches | 98.5% lines, 98.6% branches | `make mutants`, CI of commit 5a81ceb |
| mutants | 85% of 30, 70% of 20 in control | 77% (open) and 70% | `make mutants`, CI of commit 5a81ceb |
| synthesized cells, QUEUE_DEPTH 4 | 31,000 estimated, 62,000 planned ceiling, 93,000 allowed by sign-off | 75,632 (sign-off's synth_cells, run 12; open against the ceiling) | runs/001, run 12 |
| starting utilization on the L | 46% | 46.9% | run 12, `make check-floorplan` |
| copy separation | at least 20 um | 26.46 um over all 1,601 voted registers (22.68 um in CI's placement of commit 5a81ceb) | run 12 placed, `make check-floorplan` |
| scan chain lengths | within 10% | 16 chains of 408 or 409 flops, 72 lockup latches | run 12 after the tree, `sim/scan_chains.tcl` |
| scan shift through every chain | passes | all 16 chains pass at 25 MHz on run 12 after the tree | `sim/netlist_sim.sh scan_shift` |
| SRAM clock lead after the tree | 0.6 to 0.9 ns | 0.63 to 0.82 ns, mean leaf 3.34 ns (slow) | run 12, runs/007 |
| setup after the tree, slow_1p08V_125C, func | no negative slack | -1.31 ns (CLK), TNS -379.8 ns (estimate, placement parasitics) | run 12, runs/007 |
| transmit ports after the tree | no negative slack | +0.99 ns (estimate) | run 12, runs/007 |
| global route | no overflow | 57,434 after three iterations (open) | run 12, runs/007 |
| setup and hold in every mode and corner, IR drop, DRC, LVS | sign-off | not run: no routed database | |
| SRAM path slack, IR drop and current density, TopMetal2 spacing | own checks on the routed chip | written and shown to fail on bad inputs; not run on a routed chip | `make own-final` |

Run 12 is the flow of commit 68e2c0b's RTL with the scan and clock-tree
scripts of the commits after it, stopped in global route. Figures marked as
estimates use placement parasitics and the macros' Liberty views at the slow
corner.

## Open

- Global route overflows in the south spine's copy bands, where each copy's
  voters read the other two copies across the bands (runs/007). The
  floorplan of the spine has to change before routing.
- Setup after the tree misses by 1.31 ns on CLK and 0.82 ns on RX_CLK
  (estimates, runs/007).
- Cell count: at QUEUE_DEPTH 4, the smallest accepted depth, the netlist is
  2.4 times the estimate of 31,000 cells and above the planned ceiling of
  62,000, because every copy votes every state bit of all three copies
  (runs/001). Sign-off's size check allows 93,000 and passes.
- The crossings check failed on run 12's netlist where two synchronizer
  first stages fed a lockup latch. The stitcher is fixed, but not yet rerun.
- In four-state netlist simulation three status registers read X after
  reset, because the decoders capture the macro outputs before any read
  (signoff/pending).
- Mutants: 23 of 30 caught over all modules (CI of commit 5a81ceb); the
  survivors are listed in `signoff/pending` and `tb/README.rst`.
- The grid joins the core ring to the pad ring by straps only on the west
  and east sides; the supply pads on the north and south reach the core
  through the pad ring's own rails, which the supply check will fail.
- The GDS finishing fills the blocked square too (floating fill only),
  since a density window over it would otherwise miss the kit's minimum;
  no cell, wire or grid enters it (doc/plan.rst).
- On a GDS streamed from the placed database, sign-off's drc ran the main
  deck, density and five of the extra decks clean after fill, but the
  first extra deck had not finished after 180 minutes and was stopped.
  The whole-die run time is a risk for the sign-off run.
- Not done yet: the antenna diodes beside the SRAM pins, seal ring and fill
  on a routed GDS, and the whole sign-off run.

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
| `make gds` | the flow's GDS with seal ring and density fill (`scripts/finish_gds.py`) |
| `make signoff` | `signoff run` on the routed chip, then `make own-final` |
| `make own-final` | the project's own checks on the routed chip: SRAM paths, supply, TopMetal2, netlist simulations (sim/), upsets |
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
