Delgany-MC design plan
======================

Delgany-MC is a buffer memory for a space processor. The host writes and
reads 64-bit words over a 16-bit source-synchronous link in each direction.
The chip stores each word with two interleaved Reed-Solomon codes in four
SRAM banks, and a scrubber walks the banks in the background. The queue,
encoders, scheduler and decoders exist three times, and every register in
them reloads the majority of its three copies each cycle, so an upset copy
is outvoted and rejoins one clock later while traffic continues. The chip is
built flat in IHP SG13G2 at 117.5 MHz, pads included.

This document is the specification of the implementation: units, pipeline,
memories, clocks, resets, floorplan and the sizes and margins behind them.
What the host and the SPI master see is specified in ``interface.rst``.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - copies
     - clock
     - job
   * - ``link_rx``
     - 1
     - RX_CLK
     - assembles beats into requests, writes ``rx_fifo``, returns receive credits
   * - ``rx_fifo``
     - 1
     - RX_CLK to CLK
     - asynchronous FIFO of 8 whole requests, with parity
   * - ``merge_queue``
     - 3
     - CLK
     - in-order queue of QUEUE_DEPTH requests, merges byte lanes of writes
   * - ``rs_encoder``
     - 3
     - CLK
     - two interleaved RS(10,8) codes, 64 data bits to 80 stored bits
   * - ``bank_scheduler``
     - 3
     - CLK
     - traffic slot, scrub slot, start-up clear, issue registers, read tags
   * - ``sram_bank``
     - 4
     - CLK
     - one 512x64 and one 512x16 macro, input voters, BIST port, clock gate
   * - ``rs_decoder``
     - 3 per group
     - CLK
     - capture, syndromes, single-nibble correction per code
   * - ``read_pipeline``
     - 1
     - CLK
     - votes the corrected word and writes the response into ``tx_fifo``
   * - ``tx_fifo``
     - 1
     - CLK to RX_CLK
     - asynchronous FIFO of 8 whole responses, with parity
   * - ``link_tx``
     - 1
     - RX_CLK
     - serializes responses, spends host credits, forwards TX_CLK
   * - ``spi_slave``
     - 1
     - SCK
     - mode-0 shift register and command decode
   * - ``csr``
     - 1
     - CLK
     - registers, counters, interrupt, SPI command execution
   * - ``bist_ctrl``
     - 1
     - CLK
     - March C- on all eight macros at once through their BIST ports
   * - ``clock_reset``
     - 1
     - all
     - test clock muxes, the per-copy reset synchronizers and their votes

Banks 0 and 1 form the north group and banks 2 and 3 the south group. Word
address ``a`` (11 bits) lives in bank ``a[1:0]`` at row ``a[10:2]``, so
sequential words rotate over the banks.

Triplication
------------

Each copy of ``merge_queue``, ``bank_scheduler`` and ``rs_decoder`` keeps its
state in one register vector. Each copy reads the bitwise majority of the
three copies' vectors, its own included, and computes its next state from
that vote. A copy hit by an upset therefore takes the majority value at the
next edge. Signals that one unit passes to another unit of the same copy are
combinational and come from voted state, so the three copies agree whenever
at most one register vector is upset.

Triplicated registers are clocked every cycle and have no clock gate, since a
gated copy would skip the vote and keep an upset. Where triplicated logic
drives a single consumer (macro pins, ``rx_fifo`` pop, ``read_pipeline``,
``csr`` events, ``bist_ctrl`` results) the consumer votes the three copies.
Every voter also reports disagreement, and ``csr`` counts, for each unit, the
cycles in which any voter of that unit saw its copies differ. Two kinds of
difference are left out, because separate synchronizers of one signal can
take a change one cycle apart with no upset. The voters of such
synchronizers count nothing: the FIFO pointer crossings, the side resets of
the FIFOs, ``init_done`` into RX_CLK, the core and link reset
synchronizers and the SPI command toggle. An upset in one of their chains is
outvoted without a count. And ``csr`` counts nothing in the cycle after the
last copy's core reset chain releases, when the copies can still differ by
one cycle of state. The pointer registers themselves and every other
self-voting register stay counted.

The single units keep their control state in self-voting registers: three
flip-flops and a voter, clocked every cycle. This covers FIFO pointers and
their synchronizers, credit and beat counters, the link and SPI state, the
``csr`` configuration, and the BIST enable and run state. Data (FIFO
storage, shift registers, counters' values) is single. FIFO storage carries
one even parity bit per entry, checked where it is read. Each FIFO loads
the entry at its read pointer into a head register every cycle (the next
entry in a cycle that pops), so the read mux and the parity check lie in
separate cycles; the head register carries the parity bit with the word.

Each copy has its own CLK reset synchronizer, and the single CLK logic is
reset by the vote of the three. The RX_CLK domain has three synchronizers and
is reset by their vote. ``SCAN_EN`` is ANDed with ``TEST_MODE`` separately in
each region.

Read pipeline
-------------

A read takes 7 core cycles from the cycle it leaves ``rx_fifo`` to the cycle
its response is written into ``tx_fifo``, against the limit of 8:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 1
     - ``rx_fifo`` pop; the request is compared with the queue and enters it
       (or merges) at the end of the cycle
   * - 2
     - the scheduler grants the traffic slot to the queue head; the encoder
       runs on the head's data; the issue registers load
   * - 3
     - voted address and controls reach the macros, which latch them at their
       (early) clock edge ending the cycle
   * - 4
     - read data leaves the macros and is captured in all three copies
   * - 5
     - bank select and syndromes
   * - 6
     - error location and correction
   * - 7
     - vote, response build, write into ``tx_fifo``

Full-word writes follow stages 1 to 3. A partial write takes two traffic
slots: its read follows stages 1 to 7, the corrected word is merged with the
entry's lanes at the end of cycle 7, and the merged write is granted in
cycle 8 at the earliest.

Queue and ordering
------------------

``merge_queue`` holds up to QUEUE_DEPTH requests in arrival order, oldest at
position 0. Only the head can be granted, so every request reaches the banks
in arrival order and responses leave in request order. Each entry holds
valid, kind (read or write), word address, byte enables, 64 data bits, an RMW
flag and a poison flag.

A write arriving from ``rx_fifo`` is compared with every entry. It merges into
the youngest entry of the same word if that entry is a write whose lanes are
still open and which is not being granted in the same cycle. Its enabled
bytes overwrite the entry's bytes and its enables are ORed in. Otherwise it
takes a new entry at the tail. Because only the youngest entry of a word can
take a merge, a write never merges into an entry older than a read of the
same word, and a read never sees a younger write. The head takes no merge at
all: outside a BIST hold it is granted in every cycle in which its lanes are
open, so this costs nothing, and it keeps the grant off the merge path. The
RMW and poison flags therefore matter only at the head. The merge compares
the request with the queue as it stood at the start of the cycle.

Head processing:

- read: granted when the read credit (below) allows, else it waits;
- write with all eight enables: granted as a full-word write and retired;
- write with fewer enables and RMW clear: its read is granted and RMW is set,
  which closes its lanes;
- write with RMW set: waits for its read to return in cycle 7, then takes
  the corrected word in its closed lanes, sets all enables and clears RMW.
  If the read was uncorrectable it also sets poison. It is then a full-word
  write.

A poisoned write is stored with all 16 check bits inverted. Both codes then
give S0 = 0 and S1 nonzero, which decodes as uncorrectable, so the word stays
marked bad until a host full-word write replaces it. A write with no byte
enables is a partial write of no lanes, which reads and rewrites the word.

A host read is granted only while ``tx_fifo`` has a free entry for it beyond
the reads already in flight: ``occupancy + in_flight < 8``, where the
occupancy counts from the synchronized read pointer and ``in_flight`` is a
counter in the scheduler, incremented at the grant and decremented at the
write into ``tx_fifo``. While the CSR link reset is active, reads at the head
are retired without an access, no response is written, and ``in_flight`` is
held at zero (``interface.rst``, link reset).

Scheduler slots
---------------

Each cycle the scheduler issues at most one traffic access and one scrub
access, and they always go to different bank groups. Issue registers exist
per group, not per bank, since a group takes at most one access a cycle:
``men`` for each of its two banks, ``wen``, a 9-bit row and an 80-bit
codeword.

After a core reset the scheduler writes the all-zero codeword to every word,
two words a cycle (one per group), in 1,024 cycles. Only then does
``init_done`` rise, which lets ``link_rx`` grant the first receive credits.

The scrub slot takes, in order of priority:

1. a pending scrub write-back, if its group differs from the traffic slot's;
2. a scrub read of the word at the scrub pointer, if the scrub interval has
   run out and its group differs from the traffic slot's;
3. nothing.

A scrub read with a correctable result loads the write-back register with
the corrected 80-bit codeword from the decoder, rewinds the scrub pointer to
the following word and discards the scrub reads still in flight, which are
read again later. A traffic write to that word granted after the scrub read
cancels the write-back, whether the scrub read is still in stages 3 to 7 or
its write-back is pending. No scrub read is granted while a write-back is
pending. A pass is counted when the read of word 2,047 completes without
being discarded, so a rewind across the wrap does not count twice. A BIST
run drops a pending write-back, since BIST leaves every word at zero, and a
merged write at the head is still granted during a BIST hold so that BIST
never meets a half-done partial write. An uncorrectable scrub result is counted and left in
place. The scrub pointer wraps after word 2,047, which counts one pass.

Codes
-----

Each 64-bit word is stored as 80 bits: data bits 0 to 63 in the data macro
and check bits 0 to 15 in the check macro. Nibble ``k`` is data bits
``4k+3:4k``. Code ``h`` (0 or 1) protects nibbles ``2i+h`` for i = 0 to 7,
so one bad byte is always correctable.

Symbols are in GF(16) with the primitive polynomial x^4 + x + 1 and alpha = 2.
Code ``h`` is the systematic RS(10,8) code with generator
g(x) = (x + 1)(x + alpha) = x^2 + alpha^4 x + alpha. Data symbol ``i`` is the
coefficient of x^(i+2), and the check symbols r1, r0 are the coefficients of
x^1 and x^0, the remainder of m(x) x^2 divided by g(x). Check bits 3:0 hold
r0 of code 0, 7:4 r1 of code 0, 11:8 r0 of code 1 and 15:12 r1 of code 1.

The decoder computes S0 = c(1) and S1 = c(alpha) for each code. Both zero
means clean. Both nonzero, with alpha^p = S1 / S0 and p at most 9, means a
single error at symbol p, which is corrected by adding S0. Anything else is
uncorrectable, and that code's symbols are returned as stored.

Memories
--------

Each ``sram_bank`` holds RM_IHPSG13_1P_512x64_c2_bm_bist (data) and
RM_IHPSG13_1P_512x16_c2_bm_bist (check), driven with the same row and
controls. Every write is a whole codeword, so ``A_BM`` and ``A_BIST_BM`` are
tied high. ``A_DLY`` is tied high as the datasheet asks. Reads use
``A_MEN = A_REN = 1, A_WEN = 0``; writes ``A_MEN = A_WEN = 1, A_REN = 0``, so
``A_DOUT`` keeps the last read word.

The macro inputs are driven by the scheduler's issue registers through one
voter per bit in the bank and repeaters only. The BIST pins are driven by
registers in the bank, loaded from ``bist_ctrl`` a cycle earlier, since one
cycle is too short for the wire from the controller to all four banks.
``A_CLK`` and ``A_BIST_CLK`` of both macros of a bank are one net, the
output of the bank's clock gate, which opens for a functional or BIST
access. The Liberty times ``A_DOUT`` only from ``A_CLK`` while the macro
reads on ``A_BIST_CLK`` in BIST, so one net keeps sign-off's view true in
both modes.

Macro timing at slow_1p08V_125C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros' clock-to-output is 6.3 to 6.6 ns of the 8.511 ns period. With 5%
late derate on the data path (0.33 ns), 0.255 ns setup uncertainty and the
0.5 ns slack that the specification asks for, a capture register clocked at
the same time as the macro would leave under 1 ns for wire, the bypass mux
and setup. The macro clocks are therefore taken from an early branch of the
CLK tree, 0.6 to 0.9 ns ahead of the register leaves. The same lead costs the
address and write-data paths 0.9 ns at most of their several nanoseconds of
margin (macro setup is under 0.5 ns), and covers the macros' hold times of up
to 1.05 ns on ``A_DIN``.

In scan (TEST_MODE high) the capture registers take the bank's voted write
data through the bypass mux instead of ``A_DOUT``, so the logic around the
macros is testable.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - CLK
     - pad
     - 8.511 ns, 40 ns in ``shift``
     - everything but the link layers and SPI
   * - RX_CLK
     - pad, from the host
     - 10 ns
     - ``link_rx``, ``link_tx``, the FIFOs' link sides
   * - TX_CLK
     - RX_CLK inverted, to a pad
     - 10 ns
     - forwarded, so that the host samples mid-eye
   * - SCK
     - pad SPI_SCK
     - 100 ns or longer
     - ``spi_slave``

Setup uncertainty is 3% of each period and hold uncertainty 50 ps. The
clocks are asynchronous to each other. In TEST_MODE, clock muxes in
``clock_reset`` put the RX_CLK and SCK domains on CLK, the reset
synchronizers are bypassed, and the SPI slave's falling-edge register is
clocked by CLK itself through a mux of its own, so that ``SPI_MISO``
launches on the tester's rising edge (with inverted CLK it had half of the
40 ns shift period, and missed the tester's strobe on run 16).

Crossings
~~~~~~~~~

- ``rx_fifo`` and ``tx_fifo``: Gray pointers, each through three two-flop
  synchronizers whose outputs are voted. The chains can resolve a pointer
  change a cycle apart, so this vote counts no disagreement (Triplication).
- ``init_done`` into RX_CLK: three two-flop synchronizers, one per
  scheduler copy, voted without a disagreement count.
- SPI commands into CLK: a toggle in the SCK domain (three flip-flops),
  through three two-flop synchronizers, voted without a disagreement count. Address and data are held
  stable in the SCK domain from the toggle until the next command.
- SPI read data: ``csr`` loads a holding register in the turnaround byte,
  at least six SCK periods before the first bit is shifted out.
- tx_fifo parity errors into CLK: a toggle in RX_CLK, synchronized.
- resets: asserted asynchronously, released through the synchronizers.

Resets
------

``RST_N`` resets every domain. It reaches each CLK copy through that copy's
synchronizer and the RX_CLK domain through its three voted synchronizers.
The SPI slave is not synchronized, because SCK runs only inside a transfer
and would eat the first command bits. Its frame logic is held in reset
asynchronously while ``SPI_CS_N`` is high, while the core is in reset, and
after a core reset until ``SPI_CS_N`` has been seen high in the CLK domain.
Its command toggle and command registers are reset by the core reset only,
so raising ``SPI_CS_N`` never issues a command.

The CSR link reset holds the RX_CLK domain and the CLK sides of both FIFOs in
reset. A reset of either side of a FIFO therefore empties both sides.

Minimum lengths:

- ``RST_N`` low for at least 100 ns. Assertion is asynchronous, so this only
  has to cover the synchronizers' and pads' own reset pulse widths with a
  wide margin, and one full SCK period in which the SPI slave is held.
- the link reset is held by software and lasts at least one SPI frame
  (3.2 us), far above the 16 CLK cycles that the read pipeline and the
  synchronizers need to clear.
- ``SPI_CS_N`` high for at least 100 ns between frames.

Sizes and margins
-----------------

Receive FIFO depth
~~~~~~~~~~~~~~~~~~

The receive credit loop, in RX_CLK cycles at the worst: the pop (1), the
read pointer's synchronizer (3), the credit register and pad (1), the host's
reaction (2, ``interface.rst``), a read packet of 2 beats, the write into the
FIFO (1) and the write pointer's synchronizer into CLK (3) come to about
13 cycles. With the 2:1 read-to-write mix a packet averages 3.3 beats, so 4
credits keep the link busy. Eight entries cover the mix with margin and a
stream of reads alone at 13/2, about 7 packets.

Transmit FIFO depth
~~~~~~~~~~~~~~~~~~~

A response takes 5 beats, 50 ns. A freed entry is seen by the scheduler after
the synchronizer (3 CLK cycles), and the next read's response arrives 7
cycles after its grant, about 90 ns in all, so at least two responses must be
queued to keep TX busy. Eight entries leave room for the reads in flight.

Queue depth
~~~~~~~~~~~

QUEUE_DEPTH is the sizing parameter of ``delgany_core``, 8 planned and 4 to
12 accepted. At full rate with the 2:1 mix a request arrives every 3.9 core
cycles on average, and only partial writes hold the head (for 7 cycles), so
a depth of 4 already sustains the mix. The depth buys room for bursts while
``tx_fifo`` is full and for byte merges.

Throughput
~~~~~~~~~~

With the 2:1 read-to-write mix both links carry 10 beats per three requests,
so both run at full rate together. A stream of partial writes to distinct
words alone needs 7 core cycles of head time per 7.05 cycles of link time,
and runs just below full rate.

Floorplan
---------

The core is a square of side S with its north-east S/3 square removed, so
it is an L of area 8 S^2 / 9. The removed square carries a hard placement
blockage and routing blockages on every layer, and the grid leaves it out.
At QUEUE_DEPTH 4 the cells take 922,600 um2 and the macros 781,600 um2, so
46% starting utilization asks for an L of 3.70 mm2, S = 2,041.6 um. S is set
to 2,026.08 um, 67 steps of 30.24 um, which keeps sites, rows and tracks
aligned to the core origin and gives 46.8%. The pad ring and its clearance
take 362.88 um on each side, so the die is 2,751.84 um square.

Four bank rows stand in the west column, each the data macro and the check
macro side by side with a 40 um gap. From the north: row D (bank 0, R0, pins
down), the north spine, row C (bank 1, MX, pins up), a 20 um gap, row B
(bank 2, R0, pins down), the south spine, row A (bank 3, MX, pins up), and
the south strip (60.48 um) for the transmit link. The west strip holds the
receive link.

The spines are not equal. A copy's front end (queue, encoder, scheduler and
south decoder with their voters) takes about 202,000 um2 after scan
replacement and its north decoder about 55,400 um2, so the north spine is
sized from the north decoders' area at a region density of 0.5 (401 um) and
the south spine takes the rest (745 um). The south spine continues east
under the removed square to the core's east edge.

Each copy's voters read the state of all three copies, so every state bit
of a unit runs to the bands of the other two copies. With one band per copy
across the whole south spine, each of the copies' 3,400 state bits crossed
the spine, and global route of run 12 overflowed by 57,000 there. The south
spine is therefore cut into one triple of bands per unit, and a state bit
only crosses its own triple. From the south:

.. list-table::
   :header-rows: 1

   * - triple
     - units in each band
     - copies from the south
     - band height (um)
   * - scheduler
     - ``u_scheduler`` and the copy's own glue
     - 0, 1, 2
     - 64.26
   * - south decoder
     - ``u_decode_south``, ``u_north_result_vote``, ``u_south_result_vote``
     - 2, 1, 0
     - 60.48
   * - queue
     - ``u_queue``, ``u_encoder``
     - 0, 1, 2
     - 60.48

The north spine holds one triple of ``u_decode_north`` bands (102.06 um).
Bands within a triple are 22.68 um apart (20 um rounded up to whole rows),
and the copy order alternates, so that neighbouring triples meet in two
bands of one copy and no two copies' bands are closer than 22.68 um. The
decoder triple sits in the middle, where both of the spine's banks are
nearest to their capture registers. Each band is an exclusive region
(``copy<c>_<spine>_<unit>``), filled to 55 to 59% by its cells.

The pads follow the table in ``flow/pads.tsv``, from which the pad list and
bond map (``pads.rst``) are generated. Each side holds 19 pads.

Power grid
~~~~~~~~~~

A core ring of 10 um TopMetal1 and TopMetal2 lines, 5 um apart, is fed by
the five core supply pairs. Each of the ten supply pads joins its ring line
by a 26 um strap of its own (TopMetal2 for VDD, TopMetal1 with TopVia2
arrays for VSS). A pad carries about 35 mA, and a 26 um strap is rated for
390 mA on TopMetal1 at the kit's DC limit. Top metal wider than 30 um needs
slits (the kit's Slt.c rules), so a strap stays under 28 um even where it
is joined to a grid stripe beside it. Straps run 4 um wide on TopMetal1
(vertical) and 5 um on TopMetal2 (horizontal) at a 75.6 um pitch over the
Metal1 rails. Over each macro, 2 um Metal5 stripes every 12 um cross its
Metal4 supply pins and join the TopMetal1 straps.

Routing channels
~~~~~~~~~~~~~~~~

No signal crosses a macro vertically, since the SRAMs block Metal1 to
Metal4 and Metal5 runs horizontally. The nets between the spines (the
north banks' write data and addresses, the north decoders' results) pass
rows B and C through three channels: the west strip, the 40 um gap between
each row's data and check macro, and the 179 um channel between the column
and the blocked square. The gaps of all four rows and the east channel
beside rows B and C carry no rows, so that placement leaves their tracks
to routing. Global route also gets more of each layer than placement
assumes (adjustments of 0.4, 0.25, 0.1 and 0.1 on Metal2 to Metal5, against
0.65, 0.5, 0.15 and 0.15).

Single logic
~~~~~~~~~~~~

The single units have no bands and go wherever global placement puts
them, except ``rx_fifo``. Left free, its 5,000 cells spread over 1,200 um
of the south spine's top, so its head select (the voted read pointer
into 680 mux inputs) and its gated entry clocks ran far, and run 22 missed
setup there by 2.50 ns. It now has an exclusive region of its own
(``single_rx_fifo``), sized at the band density of 0.5 and placed east of
the channel beside rows B and C, above the queue bands and below the
blocked square (about 537 by 310 um), so that its head register sits over
the queue bands that read it. The copies of its voted registers are spread
inside the region like the other single copies. ``link_rx`` follows it
east, and ``tx_fifo`` settles in the south-east corner by itself, beside
``link_tx``. A region for ``tx_fifo`` there (variant r26) made global
route overflow, and a region for ``rx_fifo`` at the spine's west end
would have taken 13% of every south band's width.

Copy separation
~~~~~~~~~~~~~~~

The copy bands keep the copies of the triplicated units at least 26.46 um
apart. In the single logic the three flops of a self-voting register would
otherwise sit side by side, so after global placement the copies of every
such register (the ``tmr_reg`` flops, the generate loops over copies, the
a/b/c synchronizers and the FIFO pointers, as ``flow/copies.tcl`` keys them)
are moved to open rows about their centre, ten rows apart or 57 um side by
side. The detailed placer's swaps can pull them together again, so the check
after detailed placement and after the tree spreads any register closer
than 20 um once more.

Synthesis flattens a FIFO pointer, an array of three 4-bit copies, into one
12-bit register, so ``copy_of`` takes the copy from the bit number (copy 0
in bits 11:8). To catch such a name before it drops copies from the check,
``scripts/voted_registers.py`` lists the flip-flop triples behind every
voter of the synthesized netlist (1,569 triples behind 85 voters), and
``scripts/check_floorplan.tcl`` fails unless ``copy_of`` keys each triple as
copies 0, 1 and 2 of one register. It then measures the keyed registers.

Scan
----

Every flip-flop is replaced by its scan twin (``sg13g2_sdfrbpq_1``) after
floorplanning, and the chains are stitched after global placement by
``flow/scan_chains.tcl``. The flops are cut into a 4 x 4 array of cells of
equal flop count, and chain i takes cell i, from ``RX_DATA[i]`` to a mux
in front of the ``TX_DATA[i]`` pad. Within a cell the chain visits one clock
net after another, falling-edge flops first, and a lockup latch
(``sg13g2_dllrq_1``, transparent while the launching branch is low) sits
wherever the net changes. No clock net's run ends on a synchronizer's first
stage, so such a stage never drives a latch or a pad. Each region, the twelve
copy bands and the single logic, has its own AND of ``SCAN_EN`` and
``TEST_MODE`` for the SCE pins of its flops, and the single logic's AND also
selects the output muxes.

Run 34 has 6,784 scan flops in 16 chains of 424 flops with 73 lockup
latches (``sim/scan_chains.tcl`` on its final database). In
``func`` and ``bist`` every SCE is held low, so a chain link between two
clocks carries nothing; it is still bounded like any other crossing of its
clock pair.

Clock tree
----------

The tree builder works to the kit's fanout limit of 8 (clusters of 8,
buffers every 100 um). The SRAMs must be clocked ahead of the register
leaves so that the read data, whose clock-to-output delay takes most of the
cycle at the slow corner, is captured in the same cycle with 0.5 ns to
spare. Before the tree is built the four bank clock gates are taken off
the CLK net, and afterwards each gate is hung on the tree net whose
predicted arrival makes its macros lead the mean register leaf by 0.82 ns.
The prediction is corrected from the arrivals seen at the macro pins until
every bank leads by 0.6 to 0.9 ns. A_CLK and A_BIST_CLK of a bank share the
gate's output. On run 28 the mean leaf arrival is 3.50 ns at the slow
corner and the four banks lead by 0.82, 0.87, 0.80 and 0.85 ns (placement
estimate, ``flow/clock_tree.tcl``).

The tree builder puts the eight ``tx_fifo`` entry gates on a short tree of
their own from the clock root, which clocked their entries 0.9 to 1.2 ns
before the register leaves (run 27) and took that much from every write
into them. Each entry gate is moved, in the same way as the bank gates, to
the tree net that brings its registers to the leaves; on run 28 they stand
within 0.13 ns of them (runs/016). The entries' reads are crossings into
the link clock, bounded without clock latency, so nothing is lost there.
The test clock muxes of the link and SPI domains are aligned to the leaves
in the same way.

The legalizer that follows the tree builder pushed every tree buffer
without a group out of the exclusive regions, and carried buffers that the
builder had set over a macro to the nearest free row, across the macro: on
run 28, 284 tree buffers stood over 50 um outside their sinks' box, and
copy 2's queue register ``state_q[95]`` hung on a buffer 484 um away, with
547 ps of clock slew at typ at sign-off. So a tree buffer joins the region
it stands in before that legalization (``flow/clock_tree_pre.tcl``), and
after it every tree buffer whose detour is over 100 um goes to a free spot
(``flow/clock_repair.tcl``, ``flow/spots.tcl``), before the gates above are
aligned. The detour is the wire that a buffer adds between its driver and
its sinks' box; a buffer over the limit goes to the point of that box
nearest its driver, or, with one sink, halfway there. The passes repeat
until none moves, since each move changes a parent's sinks and a child's
driver. Run 29 measured each buffer against its sinks alone, once, and its
tree still crossed banks 1 and 2 four times on the way to the leaf of
``u_csr``'s control register, which came 1.4 ns after the capturing leaf
and left setup at -0.026 ns (runs/017).

A buffer can also sit inside its sinks' box and still make a detour, when
its sinks lie on both sides of a bank. On run 33's tree two buffers below
bank 1 drove, beside a few registers of their own, six leaves of north
decoder 0 and bank 1 440 um above them, which came 0.35 to 0.4 ns after the
median leaf. The hold repair then put delay cells into the decoder's paths
from the scheduler, and setup missed by 0.50 ns at global route (runs/021).
So, before the gates are aligned, a leaf over 250 um from its driver and
over 0.25 ns after the median leaf moves to the tree net within 250 um
whose predicted arrival is nearest the median; run 34 moved 28 leaves.

RX_CLK has its own tree over both links' registers and the receive FIFO's
gated entries. TX_CLK leaves through an inverter that the tree builder
places as one of RX_CLK's sinks and an output pad of the same type as
``TX_DATA``, so the forwarded clock follows the registers that launch the
transmit data.

On run 34's routed chip the register clock pins read at most 157.3 ps of
slew at slow and 122.6 ps at typ, the macros' clock pins 149.8 ps at slow,
and the slowest tree pin is the input of the CLK tree's first buffer,
509.8 ps at slow from its pad (``scripts/check_clock_slew.tcl``, runs/021).

Timing repair
-------------

The flow repairs at the slow corner after placement, after the tree and
after global routing, where the repairs see the global route's own
parasitics. The placement and global-route estimates are scaled to
sign-off's extraction (``flow/wire_rc.tcl``, ``flow/route_rc.tcl``): with
the kit's layer values the global route read the 400 worst endpoints of
run 27 0.55 ns better than sign-off at the median, so its repair left what
routing then missed; at 1.2 times R and C the median is -0.05 ns. The
repair after global routing runs with the slow corner alone, because with
both corners in one session the forwarded ``TX_CLK`` takes the other
corner's latency. Hold at the fast corner is then repaired in a session of
its own with both corners loaded and the transmit outputs left out
(``flow/global_route_hold.tcl``), so that the hold buffers keep setup at
slow. That session first gives every SRAM input pin over 0.45 ns of slew,
or whose driver stands over 350 um from it, a buffer just outside the
macro at the pin, and every SRAM output over 51 fF a repeater there
(``flow/macro_pin_drivers.tcl``), since the slew repair leaves the macros'
own pins alone and the estimate read the long ones low (bank 3's
``A_DIN[20]`` on run 28: 0.33 ns on the global route, 0.70 ns at
sign-off, its driver 420 um away). Each new driver goes to the free spot
nearest its place. The repairs keep 0.2 ns of setup
and 0.1 ns of hold in hand, and 20% below the slew and capacitance limits.
The SRAMs' cell delays are derated by another 6.2% in the flow's
constraints, so that the read capture, which must keep 0.5 ns at
sign-off, is repaired to about 0.6 ns. What is left after routing goes to
the timing ECO on sign-off's extraction. One session for each of
sign-off's modes and corners times the routed chip as sign-off does (one
corner loaded, the mode's constraints, on-chip variation, the extraction)
and lists the setup and hold endpoints under 0.03 ns, trying cells of
larger drive on each setup path there (``flow/eco_targets.tcl``). The ECO
(``flow/eco.tcl``) passes a database without a miss on unchanged;
otherwise it sizes up the cells that the lists chose, puts a buffer in
front of each hold endpoint that has the setup slack for it, legalizes the
new cells with every other cell locked, and routes again only the nets
whose pins changed. On runs 27 and 29 the ECO had repaired the whole chip
on the placement estimate and the flow's constraints instead, where it
chased misses that sign-off did not report and made setup worse
(runs/014, runs/017).

SRAM antenna diodes
-------------------

The macros' abstracts carry no antenna values, so the router cannot see a
long wire into a macro input or from a macro output to a gate. Each macro
input gets an ``sg13g2_antennanp`` in the rows off the macro's pin edge,
and each gate that a macro drives one beside it (``flow/sram_diodes.tcl``).
They are placed before the tree, so that the repairs see their load. The
repairs then split the nets and move the gates, and on run 28's final
database 619 of the 1,863 diodes ended 50 um or more from every other pin
of their net, as stubs of up to 270 um on the very SRAM pins that missed
slew and capacitance at sign-off (runs/016). So the diodes are removed and
placed again for the nets as they stand after the repairs of the tree and
after those of global route and the hold session. Each goes to the free
spot nearest its pin or gate; where the rows off bank 1's and bank 3's pin
edges are full, a spot in the next band may be nearer, and the diode joins
that band's group. On run 28's tree database this put every diode within
44 um of another pin of its net, against 272 over 50 um before (a trial
session, not a routed run).

Seal ring and fill
------------------

The flow streams the chip without a seal ring or fill, and
``scripts/finish_gds.py`` adds both to the top cell of the streamed GDS as
flat shapes, so the database stays as routed. The seal ring is the kit's
own, generated at the die size. Its inner edge lies 36.4 um inside the die
edge and the bond pads start at 70 um, which leaves 33.6 um, and the script
stops if anything comes within 5 um of the ring. Fill goes on the kit's
filler datatypes in a grid from the die corner. Activ blocks and GatPoly
bars at a 5 um step keep 1.6 um from every cell with devices. Metal1 to
Metal5 get 3.2 um squares, then smaller squares (on Metal1, bars between
the row rails), 1 um from drawn metal. TopMetal1 and TopMetal2 get 6.8 um
squares 3.5 um from drawn metal. Macros and pad cells get no fill on the
metals they use.

The blocked square gets fill like the rest, because an 800 um density
window over it would otherwise fall below the kit's 25% minimum on Activ
and every metal. The fill is floating, and no cell, wire or grid enters the
square; the fill can come out with the next revision's blocks. On a GDS
streamed from the placed database the script meets every density rule of
the kit (Activ 36.3%, GatPoly 16.7%, Metal2 36.4%, the narrowest margins).
On run 34's routed GDS sign-off's density and main rules pass; the kit's
extra rules last ran on run 31's GDS, where they passed (runs/019,
runs/021).
