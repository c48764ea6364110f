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

The picture is the placed chip of run 9 (commit ee7b15e): the three copies' regions in red,
blue and green across the two spines between the bank rows, the single logic
in brown, and the blocked north-east square kept free for the next revision.

**Status: not signed off.** The RTL, the testbench and the flow through
detailed placement exist at full size. Clock tree, routing, GDS and the
whole sign-off run are not done yet, so most sign-off checks stand open in
`signoff/pending`.

## Targets and results

| target | limit | result | from |
| --- | --- | --- | --- |
| link rate, both links, scrubber at full rate | at least 99% | 100% | bench `test=workload`, runs/006 |
| read latency, rx_fifo to tx_fifo | at most 8 core cycles | 7 cycles in a unit bench of the RTL; the project's netlist check is not written yet | doc/plan.rst |
| BIST, all eight macros | under 12,000 cycles | 5,131 cycles in RTL simulation; netlist simulation not run | bench `test=bist`, runs/006 |
| testbench | every run passes | 12 of 12 | runs/006 |
| coverage | 90% of lines and branches | 98.5% lines, 98.6% branches | runs/006 |
| mutants | 85% of 30, 70% of 20 in control | 77% (open) and 70% | runs/006 |
| synthesized cells, QUEUE_DEPTH 4 | 31,000 estimated, 62,000 planned ceiling, 93,000 allowed by sign-off | 75,526 as synthesized, 3,373 of them ABC buffers (open against the ceiling) | run 9, runs/001 |
| starting utilization on the L | 46% | 46.8% | run 9, `make check-floorplan` |
| placed setup slack at slow_1p08V_125C, paths captured by CLK | at least -0.43 ns | +0.24 ns (estimate, ideal clocks) | run 9, runs/005 |
| placed setup slack, TX_CLK output ports | | -3.65 ns with ideal clocks, +1.70 ns with the link clocks propagated (estimate) | run 9, runs/005 |
| placed hold slack, worst | | +0.66 ns (estimate, ideal clocks) | run 9 |
| SRAM read capture slack at slow_1p08V_125C | at least 0.5 ns | +0.17 ns with a 0.6 ns macro clock lead (estimate; short of the target) | run 9, runs/005 |
| SRAM address and write-data slack | at least 0.5 ns | +2.94 ns (estimate) | run 9 |
| copy separation | at least 20 um | 26.5 um between the closest bands | run 9, `make check-floorplan` |
| setup and hold in every mode and corner | no negative slack | not run | |
| scan chain lengths | within 10% | chains not stitched yet | |
| static IR drop | 3% per rail | not run | |

Run 9 is the flow of commit ee7b15e, placed in a clean clone as CI places it
and then through detailed placement; runs/006 is the sign-off bench run of the
same commit with the testbench of the commit after it.

Figures marked as estimates are taken before the clock tree, with placement
parasitics, and rest on the macros' Liberty views at the slow corner.

## Open

- Clock tree with the early macro branch, routing, GDS, scan stitching and
  the whole sign-off run in func, bist and shift.
- Cell count: at QUEUE_DEPTH 4, the smallest accepted depth, the netlist is
  2.4 times the estimate of 31,000 cells and above the planned ceiling of
  62,000, because every copy votes every state bit of all three copies
  (runs/001). Sign-off's size check allows 93,000.
- Scan capture between the clocks that share CLK in test (review case S5)
  is constrained in mode shift but not timed yet, since that needs the clock
  tree.
- Routing congestion is not measured: the placer's estimate is 1.30, and
  global route waits for the clock tree.
- Mutants: 23 of 30 caught over all modules. The survivors sit in test-mode
  paths, FIFO parity, a clock gate's test enable, a counter's bit 10 and an
  SPI read after a write (runs/006).
- SRAM read capture: +0.17 ns at placement with a 0.6 ns lead, against the
  0.5 ns target. The early clock branch must lead by about 0.9 ns, the top
  of the plan's budget, or the capture registers must move nearer the pins.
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
