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

The picture is run 16 after detailed routing (RTL of commit 2b09907, flow
of commit e31f671): the three copies' bands in red, blue and green, three
triples in the south spine and one in the north spine, the single logic in
brown, the routing channels beside rows B and C kept free of cells, and the
blocked north-east square kept free for the next revision.

**Status: not signed off.** Run 16 is the first routed chip: global
route ends with no overflow and detailed routing with no violation. One
round of the timing ECO has run on sign-off's extraction, and sign-off's
timing, logic, layout, power and IR groups have run; their misses stand in
`signoff/pending` with their figures. The GDS with seal ring and fill is
written, but DRC, LVS, gatesim and the whole sign-off run are not done yet.

## Targets and results

| target | limit | result | from |
| --- | --- | --- | --- |
| link rate, both links, scrubber at full rate | at least 99% | 100% | bench `test=workload`, runs/006 |
| read latency, rx_fifo to tx_fifo | at most 8 core cycles | 7 cycles on the synthesized netlist of commit 2b09907 | `sim/netlist_sim.sh read_latency` |
| BIST, all eight macros | under 12,000 cycles | 5,133 cycles on the synthesized netlist of commit 2b09907, all eight pass | `sim/netlist_sim.sh bist` |
| no control output unknown after reset | four-state simulation | passes on the synthesized netlist of commit 2b09907 (34 unknown SPI_MISO bits before it) | `sim/netlist_sim.sh reset_outputs` |
| upsets in mid-traffic (R7, R8, R9) | no data error or stall, counter moves | 5 of 5 runs pass on the RTL of commit 2b09907 | `make upsets` |
| testbench | every run passes | 12 of 12 | `make bench`, commit 2b09907 |
| coverage | 90% of lines and branches | 98.5% lines, 98.6% branches | `make mutants`, commit 2b09907 |
| mutants | 85% of 30, 70% of 20 in control | 80% (open) and 70% | `make mutants`, commit 2b09907 |
| synthesized cells, QUEUE_DEPTH 4 | 31,000 estimated, 62,000 planned ceiling, 93,000 allowed by sign-off | 72,549 (open against the ceiling) | synthesis of commit 2b09907 |
| starting utilization on the L | 46% | 46.1% | run 15 placed, `make check-floorplan` |
| copy separation | at least 20 um | 20.6 um over all voted registers before global route | run 16 |
| scan chain lengths | within 10% | 16 chains of 408 or 409 flops, 123 lockup latches | run 16 |
| SRAM clock lead after the tree | 0.6 to 0.9 ns | 0.71 to 0.86 ns, mean leaf 3.36 ns (slow) | run 16 |
| global route | no overflow | 0 after 9 iterations | run 16, runs/008 |
| detailed route and antennas | no violation | 0 routing violations, 0 antenna violations (flow's checks) | run 16 |
| sign-off placement, macros, grid, antenna, parasitics, corners, sdc, constrained, exceptions | pass | pass | `signoff run -D stage=base --only timing` and `--only layout`, run 16 before the ECO |
| setup, every mode and corner | no negative slack | -1.43 ns at slow in func and bist, 374 of 14,034 endpoints; SPI_MISO -1.74 ns in shift (open; -2.06 ns and 1,526 before the ECO) | sign-off `--only timing`, run 16 after `make eco` |
| hold and recovery | no negative slack | hold -0.17 ns at slow, -0.03 ns at fast; recovery -0.51 ns (open; -0.44 and -0.86 before) | sign-off, run 16 after the ECO |
| slew and capacitance | Liberty and SDC limits | 152 pins over the slew limit and 102 over capacitance at slow; clock slew up to 574 ps at typ (open) | sign-off, run 16 after the ECO |
| top signal layer | Metal5 | core nets on Metal2 to Metal5; sign-off also counts the 48 signal pads' bond-pad connections on TopMetal2 (open, `tool:`) | sign-off, run 16 |
| static IR drop per rail | at most 3%, fed at the pads | 0.65% (7.75 mV) at 105.7 mW on the workload | sign-off `--only power,ir`, run 16 before the ECO |
| netlist checks: size, structure, equiv, rtl, crossings | sign-off | pass | sign-off `--only logic`, run 16 after the ECO |
| GDS with seal ring and density fill | kit density rules | written from the ECO's GDS; window densities by the script's own measure Activ 31.2 to 40.6%, GatPoly 14.0 to 28.2%, Metal1 33.8 to 43.5%; the kit's decks not run on it | `scripts/finish_gds.py`, run 16 after the ECO |
| DRC, LVS, gatesim | sign-off | not run yet | |
| SRAM path slack, IR drop and current density, TopMetal2 spacing | own checks on the routed chip | written and shown to fail on bad inputs; not run on a routed chip | `make own-final` |

Figures from runs 15 and 16 use the flow of the commit named, run with 7
threads to the tree and 13 from global route on.

## Open

- Timing after one ECO round (`make eco`, sign-off's extraction of run
  16): setup -1.43 ns on the BIST controller's broadcast to the SRAMs'
  BIST inputs, recovery -0.51 ns, hold -0.17 ns, SPI_MISO -1.74 ns in
  shift, and slew and capacitance misses on the same long nets
  (signoff/pending, runs/008). The ECO's routing left 55 antenna
  violations; one round of antenna repair cleared them on its database,
  and `flow/eco.tcl` now runs those rounds, but the final database and
  GDS on record predate that.
- Sign-off's top-layer item counts each signal pad's connection to its
  bond pad on TopMetal2 as a net above Metal5. It stays open as a `tool:`
  row, and no own stand-in check for it is written yet.
- The power and IR checks first stopped on the configuration, which named
  the workload run without its seed. With `test=workload,seed=1` both pass
  on run 16 before the ECO.
- Cell count: at QUEUE_DEPTH 4, the smallest accepted depth, the netlist is
  2.3 times the estimate of 31,000 cells and above the planned ceiling of
  62,000, because every copy votes every state bit of all three copies
  (runs/001). Sign-off's size check allows 93,000 and passes.
- Mutants: 24 of 30 caught over all modules; the survivors are listed in
  `signoff/pending` and `tb/README.rst`.
- The GDS finishing fills the blocked square too (floating fill only),
  since a density window over it would otherwise miss the kit's minimum;
  no cell, wire or grid enters it (doc/plan.rst).
- On a GDS streamed from an earlier placed database, sign-off's drc ran the
  main deck, density and five of the extra decks clean after fill, but the
  first extra deck had not finished after 180 minutes. The whole-die run
  time is a risk for the sign-off run.
- Run 16's placement and tree ran before the copy spread learned to keep
  clear of the bands (commit e31f671); the spread ran again with it before
  global route. A clean `make` runs the committed flow from the start, so
  its placement can differ from run 16's.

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
