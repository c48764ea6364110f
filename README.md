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

<img src="doc/images/placed.png" width="360" alt="placed layout">

The picture is the placed chip of run 7: the three copies' regions in red,
blue and green across the two spines between the bank rows, the single logic
in brown, and the blocked north-east square kept free for the next revision.

**Status: not signed off.** The RTL, the testbench and the flow through
detailed placement exist at full size. Clock tree, routing, GDS and the
whole sign-off run are not done yet, so most sign-off checks stand open in
`signoff/pending`.

## Targets and results

| target | limit | result | from |
| --- | --- | --- | --- |
| link rate, both links, scrubber at full rate | at least 99% | 100% | bench `test=workload`, FIGURES_COMMIT |
| read latency, rx_fifo to tx_fifo | at most 8 core cycles | 7 cycles (RTL, unit bench; project check not built yet) | plan, unit bench |
| BIST, all eight macros | under 12,000 cycles | 5,131 cycles (RTL) | bench `test=bist`, FIGURES_COMMIT |
| testbench | all runs pass | 12 of 12 | `make bench`, FIGURES_COMMIT |
| coverage | 90% lines and branches | 98.5% lines, 97.7% branches | `make mutants`, FIGURES_COMMIT |
| mutants | 85% of 30, 70% of 20 in control | 70% and 70% (open) | `make mutants`, FIGURES_COMMIT |
| synthesized cells | 62,000 planned, 93,000 allowed | PLACE_CELLS (QUEUE_DEPTH 4) | runs/001, run PLACE_RUN |
| starting utilization on the L | 46% | PLACE_UTIL | run PLACE_RUN |
| placed setup slack, slow corner, CLK | at least -0.43 ns (5% of the period) | PLACE_WNS | run PLACE_RUN, runs/005 |
| SRAM path slack, slow corner | at least 0.5 ns | PLACE_SRAM (placement estimate) | run PLACE_RUN |
| setup and hold, every mode and corner | no negative slack | not run | |
| scan chain lengths | within 10% | not stitched yet | |
| copy separation | at least 20 um | 30.24 um between bands | runs/002, `make check-floorplan` |
| static IR drop | 3% per rail | not run | |

Figures marked as placement estimates are taken before the clock tree, with
placement parasitics and ideal clocks except where the run record says
otherwise.

## Open

- Clock tree with the early macro branch, routing, GDS, scan stitching and
  the whole sign-off run in func, bist and shift.
- Cell count: at QUEUE_DEPTH 4, the smallest accepted depth, the netlist is
  far above the estimate of 31,000 cells, because every copy votes every
  state bit of all three copies (runs/001).
- Mutants: 21 of 30 caught. The survivors sit in test-mode paths, FIFO
  parity, one decoder flag and a counter's upper bits (runs/006).
- The project's own checks beyond the floorplan check (SRAM
  path slack, read latency in netlist simulation, upset injection, IR drop
  and current density, TopMetal2 spacing, clock slew) are not written yet.

## Build

The project needs the installed `signoff` command (the sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
Yosys with read_slang, OpenROAD, Verilator, KLayout, and rumur (Debian) for
the protocol models.

| command | what it does |
| --- | --- |
| `make bench` | lock, design and the twelve bench runs |
| `make mutants` | the same with coverage and mutants |
| `make model` | the two Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow in build/flow |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make ci` | what `.ci/run` runs: all of the above but the models |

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
| `scripts/` | the project's own checks |
