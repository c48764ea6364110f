010 FIFO heads, flow repairs and run 18
=======================================

Run 17 (runs/009) missed setup by 3.27 ns at the slow corner, and its
flow had reported -3.58 ns itself. Reading the paths and the repair logs
gave four causes, each fixed before run 18:

.. list-table::
   :header-rows: 1

   * - cause, run 17
     - seen in
     - fix
   * - the read pointer voters, the 8:1 head mux, the 85-bit parity tree and
       the copies' queue logic formed one path (rx_fifo -3.27 ns, tx_fifo
       -1.32 ns, about 1,000 queue endpoints behind the same mux)
     - sign-off's setup report
     - a head register in both FIFOs (commit f5b3275), below
   * - the placement and tree repairs spent their passes on the scan enable
       pins (-2.37 ns on spi_slave's SCE after the tree) and on the transmit
       ports, which are short only while TX_CLK is ideal
     - the flow's repair logs (3_4, 4_1)
     - SCAN_EN bounded at the shift budget, transmit ports false until the
       tree (constraints/flow.sdc, flow/flow.sdc)
   * - the placement estimate read light: on run 17's final database the
       400 worst endpoints' slack read, estimate less extraction, +1.0 ns
       at the median with the kit's wire values
     - a timing session on sign-off's slow extraction
     - placement estimates at 1.2 times R and 1.25 times C
       (flow/wire_rc.tcl; +0.10 ns at the median at 1.2 and 1.2)
   * - nothing repaired after the tree's own repair: a receive FIFO entry's
       clock gate enable had 5.63 ns of slew, and the SRAM antenna diodes,
       placed before global route, doubled the load of the BIST data chain
       into bank 2 (stages of 0.8 to 1.1 ns)
     - sign-off's electrical and setup reports
     - repair_design after the tree, a buf_16 behind each bank clock gate,
       and the diodes placed before the tree (flow/clock_tree.tcl,
       flow/sram_diodes.tcl)

FIFO head register
------------------

Each FIFO now loads the entry at its read pointer into a head register in
every cycle, and the entry after it in a cycle that pops, so the head holds
the entry at the read pointer of the cycle before. rd_valid is unchanged:
it first shows an entry one read clock after the first synchronizer stage
took the write pointer written with it, so the word had settled for a whole
read clock when the head register loaded it, within the crossing's bound of
one core period. The parity bit travels in the head. Bench 17 of 17, upsets
5 of 5, coverage and mutants pass on it (sign-off ``--only
lock,design,bench,coverage,mutants``, build/signoff/mutants18: mutants 2 of
2 items).

Run 18's first tree
-------------------

With the changes above, placement ended with one endpoint under zero in the
flow's own view (-0.32 ns, ideal clocks, scaled estimate). After the tree,
the hold repair inserted 2,325 buffers. A sign-off-style session at the
slow corner (func constraints, scaled placement estimate; not sign-off's
verdict) showed why: the tree builder had hung each test clock mux's CLK
input on a register leaf of the CLK tree, so in shift the link domain's
registers came at 4.89 ns against about 3.0 ns at the CLK leaves, and the
repair put delay cells into tx_fifo's read mux, which the functional path
shares (-2.45 ns there). Global route then ended with 88 overflows
(GRT-0116) on 95,753 nets. That attempt is kept as variant r18a.

flow/clock_tree.tcl now moves each test mux's CLK input to the tree net
that brings its domain's registers to the CLK leaves (3.63 ns against 3.54
on the rebuilt tree), and the hold repair then inserted 102 buffers. The
scan inputs got the tester's earliest change as a minimum delay against
CLK, since their paths into the chains' first flops had no hold check in
the flow (-1.25 ns in shift), and Metal2 and Metal3 give the router a
little more (0.35 and 0.2).

Run 18
------

Run 18 is the RTL of commit f5b3275 with 8 threads throughout. Its
placement (stages 1 to 3) ran with the flow of commit 45f7cd4 while the
scan enable was still a four-period multicycle; the tree, the routing and
the final report ran with the flow of commit 81944d7.

Global route of run 18 ended with no overflow after 30 iterations
(10,687,060 um on 93,947 nets, 30.9% of the resources; run 17 had
9,093,931 um on 88,064 nets), followed by five rounds of antenna repair:
the stage took 60 minutes, against 10 on run 17. Sign-off has not run on
run 18. A timing session in the way sign-off times one corner
(/opt/signoff/sdc.tcl, the mode's SDC, propagated clocks) but on the
placement estimate of 5_1_grt.odb at 1.2 R and 1.25 C, so an estimate and
not sign-off's verdict, read:

.. list-table::
   :header-rows: 1

   * - check
     - run 17, sign-off on the routed chip
     - run 18, estimate at global route
   * - setup, slow, func
     - -3.27 ns, 1,337 endpoints
     - -1.99 ns, 65 endpoints (TNS -24.7 ns)
   * - recovery, slow
     - -0.74 ns
     - -0.08 ns
   * - hold, slow, func
     - -0.52 ns
     - -1.74 ns, 21 endpoints, all RX_DATA and RX_VALID into link_rx
   * - hold, slow, shift
     - -0.52 ns
     - -0.80 ns (the same inputs)
   * - hold, fast
     - -0.02 ns (func), -0.08 ns (shift)
     - -0.74 ns (func), -0.06 ns (shift)

The setup endpoints under zero by unit pair (slow, func):

.. list-table::
   :header-rows: 1

   * - from, to
     - endpoints
     - worst
   * - rx_fifo read pointer to its head register
     - 18
     - -1.99 ns
   * - copy 2's south decoder to csr and tx_fifo (the read pipeline's voter)
     - 9
     - -1.36 ns
   * - link_rx's credit register to RX_CREDIT
     - 1
     - -0.63 ns
   * - bist_ctrl to bank 2's A_BIST_DIN
     - 15
     - -0.53 ns
   * - scheduler and queue copies to each other
     - 10
     - -0.33 ns
   * - others (bist_ctrl, reset synchronizer to copy 2)
     - 12
     - -0.15 ns

The receive inputs' hold comes from RX_CLK's tree: the link registers get
their clock 3.9 ns after the pin at the slow corner, while the host may
change the data 1.0 ns after it. The flow's hold repair with both corners
loaded left them; the ECO repairs hold at slow and fast.

Detailed routing of run 18 started at 17:14. Its main run reached no
violation after 15 passes at about 18:57 (56,973 after the first pass, 97
after the eleventh; run 17 had 35,186 after the first and none after the
fifth), most of the late ones Metal2 shorts and spacing, about ten minutes
a pass. The first antenna round's routing then went from 4,661 violations
to none in 12 passes, about 30 minutes, the second from 484 to none in 7
passes by 19:45, and a third round (211 violations after its first pass)
was running when the session ended. Each round's diodes reopen the
routing, and the flow allows up to five rounds; run 17 needed two. So run 18 has no final database yet, and no sign-off run, ECO or
own checks; the ECO script (one repair pass, unchanged cells locked while
legalizing, global route allowed to end with overflow) has not run either.

DRC on run 17's GDS
-------------------

Sign-off's drc ran on run 17's GDS with seal ring and fill (build/gds of
commit 7590038's fill script, 9,832 s with 4 cores; build/signoff/r17_drc).
Density passed on every layer. The markers:

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - cause
     - fix
   * - M2Fil.a1, M4Fil.a1
     - 74,126 and 78,704
     - the fill bars between vertical wires were 0.6 um wide, the kit asks
       1.0
     - 1.0 um bars on a 1.6 um step (scripts/finish_gds.py)
   * - M2Fil.b, M4Fil.b
     - 214 and 41
     - fill shapes 0.33 to 0.42 um apart: two shapes of one pass whose
       footprints overlapped, where the left-over parts of the pass before
       overlapped and each part was filled with its own origin
     - each pass's region is merged, and fill closer than the kit's fill
       spacing to other fill is removed (44 Metal2 and 24 Metal4 shapes on
       run 17's GDS)
   * - TV2.a, TV2.b, TM2.b
     - 20, 20 and 1
     - the pad straps of run 17's floorplan, as on run 16
     - already fixed from the next floorplan (commit bfb4090); run 18 has
       the new straps

With the changed script, run 17's GDS has no fill narrower than 1.0 um and
none closer than 0.42 um to other fill on Metal1 to Metal5, by a klayout
width and space check on the fill layers (not the kit's deck), and the
densities are as before (Metal2 42.3% of the die, windows 28.5 to 65.3%).
The kit's deck has not run on a GDS of the changed script.

