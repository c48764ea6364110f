Delgany-MC integration notes
============================

Delgany-MC is a radiation-hardened buffer memory that sits beside the space
processor on the payload board, in a 76-lead ceramic quad flat pack. The
host writes and reads 64-bit words over a 16-bit source-synchronous link in
each direction, and sets up, watches and tests the chip over an SPI port.
What the pins and registers do is specified in ``interface.rst``, and
this page adds what the board, the package and the tester need beside it.

The chip is not signed off (see Open items). Every figure below comes from
run 31, the run of record of release 1.0 (``runs/019``): one ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of commit 8d4e71c, the RTL
of commit 373223d through the flow, the timing ECO and sign-off, with
nothing run by hand. The RTL has changed since in the disagreement counters
alone (issue 25); run 34 lays it out, and ``README.md`` gives its figures.

Supplies and pads
-----------------

The die is 2,751.84 um square with the kit's seal ring, whose inner edge
lies 36.4 um inside the die edge. The bond pads are 70 um squares on
TopMetal2 and start 70 um from the die edge. The 76 pads, 19 to a side, are
bonded one to one to the package leads. Lead 1 is the north end of the west
side, and the leads count counterclockwise seen from above. The lead-by-lead
bond map is in ``pads.rst``.

.. list-table::
   :header-rows: 1

   * - supply
     - pad cells
     - pairs
     - leads
     - level
   * - core, ``VDD`` and ``VSS``
     - sg13g2_IOPadVdd, sg13g2_IOPadVss
     - 5
     - ``VDD`` 13, 33, 51, 59, 61; ``VSS`` 12, 34, 52, 58, 60
     - 1.2 V, timed at 1.08 to 1.32 V
   * - pad ring, ``IOVDD`` and ``IOVSS``
     - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss
     - 9
     - ``IOVDD`` 8, 23, 29, 37, 41, 47, 53, 63, 74; ``IOVSS`` 7, 24, 30,
       38, 42, 48, 54, 62, 73
     - 3.3 V, timed at 3.0 to 3.6 V

The levels are those of the three corners that sign-off times:
slow_1p08V_125C with the pads at 3.0 V, typ_1p20V_25C at 3.3 V and
fast_1p32V_m40C at 3.6 V.

.. list-table::
   :header-rows: 1

   * - side
     - leads
     - signals
     - supply pairs
   * - west
     - 1 to 19
     - ``RX_DATA[12:0]``, ``RX_VALID``, ``RX_CLK`` (lead 10)
     - 1 pad ring, 1 core
   * - south
     - 20 to 38
     - ``TX_CREDIT``, ``TX_DATA[7:0]``, ``TX_CLK`` (lead 27), ``TX_VALID``
     - 3 pad ring, 1 core
   * - east
     - 39 to 57
     - ``TX_DATA[15:8]``, ``BIST_PASS``, ``IRQ``, ``SCAN_EN``
     - 3 pad ring, 1 core
   * - north
     - 58 to 76
     - ``TEST_MODE``, ``SPI_MISO``, ``SPI_MOSI``, ``SPI_CS_N``, ``SPI_SCK``,
       ``RST_N``, ``CLK`` (lead 70), ``RX_CREDIT``, ``RX_DATA[15:13]``
     - 2 pad ring, 2 core

That makes 48 signal pads. Every input is an sg13g2_IOPadIn and every output
an sg13g2_IOPadOut16mA, ``TX_CLK`` included, so that the forwarded clock
leaves through the same pad type as the data it times. Each output is
counted against its nearest pad ring pair, and no pair serves more than four
(``pads.rst`` lists them). In scan shift the 16 ``TX_DATA`` pads carry the
scan outputs on the same pairs.

Sign-off's power on the sustained workload (both links at full rate, the
scrubber running) is 110.2 mW on run 31 (the sum of its per-instance
table), about 92 mA from ``VDD``. The project's supply check finds a static
drop of 0.60% on ``VDD`` and on ``VSS`` on run 31, against 3% allowed. The
pad ring's current has not been estimated.

Power-up and resets
-------------------

The chip has no power-on reset of its own, and the repository gives no
supply order or ramp. ``RST_N`` is the only chip reset, so the board must
hold it low while the supplies come up. ``TEST_MODE`` and ``SCAN_EN`` are
held low in normal operation. The SRAM contents are arbitrary
after power-up, and the chip clears them itself after every ``RST_N``.

``RST_N`` is asynchronous and active low. Its assertion reaches every
flip-flop at once (the constraints bound it to 20 ns from the pin). Its
release reaches each clock domain through that domain's own synchronizers,
so a domain leaves reset only on edges of its own clock. The link domain,
for example, stays in reset until the host runs ``RX_CLK``.

.. list-table::
   :header-rows: 1

   * - reset
     - asserted by
     - minimum length
     - clears
     - afterwards
   * - chip reset
     - ``RST_N`` low
     - 100 ns
     - everything: memory contents, queue, both links, registers
     - start-up clear of 1,024 core cycles, then 8 request credits
   * - link reset
     - ``CTRL.LINK_RESET`` set over SPI
     - one SPI frame (3.2 us at 10 MHz), held by software
     - both links and FIFOs, both credit counts, every unanswered read
     - 8 request credits
   * - SPI frame
     - ``SPI_CS_N`` high
     - 100 ns between frames
     - the current frame
     - the next frame starts at ``SPI_CS_N`` falling

After ``RST_N`` rises, the scheduler writes the all-zero codeword, which is
valid, to all 2,048 words, two a cycle, in 1,024 core cycles (8.7 us at
117.5 MHz). ``STATUS`` bit 0 (init done) then rises, and the link grants its
first request credits. On run 31's final netlist, ``sim/netlist_sim.sh
reset_outputs`` holds ``RST_N`` low for the 100 ns minimum, sees no output
unknown over the next 1,324 core cycles and counts the 8 request credits.

The SPI slave has no reset synchronizer, since ``SCK`` runs only inside a
frame. After ``RST_N`` it waits until the core has seen ``SPI_CS_N`` high,
which is why ``interface.rst`` (Resets) keeps ``SPI_CS_N`` high for 100 ns
after ``RST_N`` rises.

The link reset restarts the link without touching the memory. The host
firmware must follow the restart rule of ``interface.rst`` (Resets).

Clocks and pin timing
---------------------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - frequency
     - use
   * - ``CLK``
     - ``CLK``, lead 70
     - 117.5 MHz (8.511 ns), 25 MHz in scan shift
     - core, memories, BIST
   * - ``RX_CLK``
     - ``RX_CLK``, lead 10
     - 100 MHz, from the host
     - both link layers
   * - ``TX_CLK``
     - ``TX_CLK``, lead 27
     - ``RX_CLK`` inverted, to the host
     - samples the transmit link
   * - ``SCK``
     - ``SPI_SCK``, lead 68
     - up to 10 MHz, only inside a frame
     - SPI slave

The three input clocks are asynchronous to each other. The frequencies above
are the nominal ones, at which the constraints time the chip and the
testbench runs it. ``interface.rst`` (Ports) gives the range in which
function holds. The constraints take 3% of each period as setup uncertainty
and 50 ps for hold, and give no separate figure for jitter or duty cycle.

The budgets at the pins come from ``constraints/functional.tcl`` and
``constraints/common.tcl``, which sign-off uses in modes ``func`` and
``bist``. They assume a 1 ns edge on every input and 10 pF on every output.

.. list-table::
   :header-rows: 1

   * - ports
     - reference
     - budget at the pins
   * - ``RX_VALID``, ``RX_DATA[15:0]``, ``TX_CREDIT``
     - ``RX_CLK`` rising
     - the host's data arrives 1.0 to 4.0 ns after the edge
   * - ``TX_VALID``, ``TX_DATA[15:0]``, ``RX_CREDIT``
     - ``TX_CLK`` rising at its pin
     - valid 3.0 ns before the edge and held 1.0 ns after it
   * - ``SPI_MOSI``, ``SPI_CS_N``
     - ``SCK`` falling
     - settled within 35 ns of the edge
   * - ``SPI_MISO``
     - ``SCK`` rising
     - valid 35 ns before the edge
   * - ``IRQ``, ``BIST_PASS``
     - none
     - levels, bounded to one core period from their registers
   * - ``RST_N``
     - none
     - asynchronous, reaches every synchronizer within 20 ns

The transmit data leaves on ``RX_CLK`` rising and ``TX_CLK`` is ``RX_CLK``
inverted, so the host samples in the middle of each 10 ns beat. On run 31
every port meets these budgets in setup and hold at the three corners,
and sign-off's port skew check passes.

Link start-up
-------------

The host may start a request packet only while it holds a request credit.
After the start-up clear, and after every link reset, the chip grants 8
credits, one ``RX_CLK`` cycle of ``RX_CREDIT`` high each, and then returns
one for each request that it takes from its receive FIFO. The credit loop
assumes that the host starts a packet within 2 ``RX_CLK`` cycles of seeing
a credit. While the link is in reset, ``RX_CREDIT`` and ``TX_VALID`` stay
low and ``RX_VALID`` and ``TX_CREDIT`` are ignored.

In the other direction the chip starts a response only while it holds a
response credit, which the host grants with one-cycle pulses on
``TX_CREDIT``. The chip counts up to 31. ``interface.rst`` (Resets) says
when the host may grant its first response credits after a reset.

SPI and registers
-----------------

The SPI port is mode 0, most significant bit first. A frame starts with
``SPI_CS_N`` falling and a command byte, whose bit 7 is 1 for a write and 0
for a read and whose bits 6:0 are the register address.

.. list-table::
   :header-rows: 1

   * - frame
     - bits on the wire
     - SCK cycles
   * - write
     - command byte, 16 data bits on ``SPI_MOSI``
     - 24
   * - read
     - command byte, one turnaround byte, 16 data bits on ``SPI_MISO``
     - 32

``interface.rst`` (SPI) gives the frame rules, when a write takes effect
and the bit fields. All registers are 16 bits wide, counters saturate at
0xFFFF, and any write to a counter clears it.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - use
   * - 0x00
     - ``ID``
     - RO
     - 0xDE1C
     - chip identifier
   * - 0x01
     - ``CTRL``
     - RW
     - 0x000C
     - link reset and the four ``IRQ`` enables (uncorrectable and parity
       enabled from reset)
   * - 0x02
     - ``SCRUB``
     - RW
     - 0x80FF
     - scrubber enable and interval
   * - 0x03
     - ``STATUS``
     - RO, W1C
     - 0x0000
     - init done, and sticky corrected, uncorrectable, parity and
       disagreement flags
   * - 0x04, 0x05
     - ``CORRECTED``, ``UNCORRECTABLE``
     - counter
     - 0
     - reads with status 01 and 10
   * - 0x06
     - ``PARITY``
     - counter
     - 0
     - FIFO entries read with a parity error
   * - 0x07 to 0x0A
     - ``DISAGREE_QUEUE``, ``_SCHED``, ``_DECODE``, ``_SINGLE``
     - counter
     - 0
     - cycles in which a voter saw its copies differ
   * - 0x0B
     - ``SCRUB_PASSES``
     - counter
     - 0
     - completed passes over all 2,048 words
   * - 0x0C
     - ``BIST_CTRL``
     - RW
     - 0x0000
     - 0xB157 starts BIST, reads running and done
   * - 0x0D
     - ``BIST_RESULT``
     - RO
     - 0x0000
     - pass and fail bit of each macro
   * - 0x0E
     - ``INJECT``
     - RW
     - 0x7F7F
     - error injection into the next host write
   * - 0x0F
     - ``SCRATCH``
     - RW
     - 0x0000
     - no function

``IRQ`` is high while a ``STATUS`` flag is set with its ``CTRL`` enable, so
with the reset value of ``CTRL`` an uncorrectable read or a FIFO parity
error raises it.

BIST
----

BIST runs a March C- test, 10 operations on each of the 512 rows, on all
eight macros at once through their BIST ports, at speed on ``CLK``. It is
started over SPI in normal operation (``TEST_MODE`` low):

1. Write 0xB157 to ``BIST_CTRL``. Other values, and a start while BIST runs,
   are ignored.
2. The chip stops granting memory accesses, waits for those in flight, runs
   the test and resumes. Requests keep queueing meanwhile, so the request
   link stalls for about 45 us.
3. ``BIST_CTRL`` reads bit 0 while BIST runs and bit 1 once it is done.
   ``BIST_RESULT`` then holds a pass bit (7:0) and a fail bit (15:8) for
   each macro, where macro 2b is the data macro and 2b+1 the check macro of
   bank b. A good chip reads 0x00FF.
4. ``BIST_PASS`` rises at the end of a run in which all eight macros passed
   and stays high until the next BIST start or reset, so a tester can read
   the result on the pin alone.

Every word holds zero afterwards, and queued writes then take effect.

On run 31's final netlist, ``sim/netlist_sim.sh bist`` counts 5,138 ``CLK``
cycles from the SCK edge that completes the keyed write to ``BIST_PASS``
rising, with all eight macros passing, against the limit of 12,000. The
count includes the command's crossing into ``CLK``. With a planted fault
in the bench's memory model (a coupling fault in macro 3, a bit stuck at 0
in macro 6) exactly that macro's fail bit is set and ``BIST_PASS`` stays
low. The RTL testbench's ``bist`` run reads 5,131 cycles (sign-off's
bench). The BIST address and write-data paths to the macros have
+3.94 ns and +4.40 ns of setup slack at the slow corner, and the read
capture +0.599 ns (``scripts/check_sram_paths.tcl``, run 31).

Scan test
---------

Scan is full. Every flip-flop is a scan flip-flop, on 16 chains from
``RX_DATA[i]`` to ``TX_DATA[i]``. The chains are stitched by location after
placement, so their order and lengths belong to one layout.
``sim/scan_chains.tcl`` traces them on a run's final database and writes
each chain's length.

.. list-table::
   :header-rows: 1

   * - item
     - setting
   * - ``TEST_MODE``
     - high: the ``RX_CLK`` and ``SCK`` domains run on ``CLK`` and the reset
       synchronizers are bypassed
   * - ``SCAN_EN``
     - high to shift, low to capture, effective only with ``TEST_MODE``
   * - ``CLK``
     - 40 ns (25 MHz)
   * - scan inputs
     - ``RX_DATA[15:0]``, changed 2 to 10 ns after ``CLK`` rises
   * - scan outputs
     - ``TX_DATA[15:0]``, strobed 10 ns before the next rise
   * - ``TX_CLK``
     - carries ``CLK`` inverted
   * - ``RST_N``
     - the reset of every flip-flop directly, held high while shifting and
       capturing
   * - chains on run 31
     - 16 chains of 423 or 424 flip-flops, 76 lockup latches

A lockup latch (sg13g2_dllrq_1, transparent while the launching branch is
low) sits wherever a chain passes from one clock branch to another. In
``TEST_MODE`` every flip-flop is clocked on the rising edge of ``CLK``, the
SPI slave's ``SPI_MISO`` register included, so a chain takes as many shift
cycles as it has flip-flops.

The SRAMs are not on the chains. In ``TEST_MODE`` the capture registers
behind each bank take the bank's write data through a bypass mux instead of
the macro output, so the logic around the macros stays testable, and the
macros are left to BIST.

On run 31's final netlist all 16 chains shift at 25 MHz
(``sim/netlist_sim.sh scan_shift``): every bit of a different LFSR sequence
on each ``RX_DATA[i]`` appears on ``TX_DATA[i]`` exactly the traced number
of cycles later. That is a zero-delay simulation with ordered clock edges,
without SDF. Capture cycles are not simulated, and the repository holds no
ATPG patterns and no fault coverage figure. Sign-off times shift and
capture together in mode ``shift``. Run 31 passes setup and hold there at
every corner (hold +0.080 ns at fast).

Hand-off views
--------------

``make views`` builds the views from the routed database of the run of
record that the release section of ``README.md`` names. For release 1.0
they come from run 31: ``make views VIEW_EXTRACTION=build/signoff/delgany``
after its ``make signoff``, at the release commit, built and checked all 20
in 77 s, from the ECO's final database, the GDS that sign-off's drc and lvs
read and the extraction that sign-off timed. Run 32 (``runs/020``)
rebuilt them from a clean clone of commit 1e81333 (``make gds``, sign-off
at ``--release``, then ``make views``) in 61 s: the same files, but for
the dates in the SPEF and GDS. Since the chip is not signed off, the
views carry the open items below.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the chip with the kit's seal ring and density fill
       (``scripts/finish_gds.py``), floating fill in the blocked square too
   * - netlists
     - one with the physical cells, as for LVS, and one without them, for
       simulation and timing
   * - SPEF
     - one per corner: slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
   * - SDC
     - one per mode: ``func``, ``bist`` and ``shift``, as in ``constraints/``
   * - LEF
     - abstract of the die
   * - Liberty
     - timing model of the chip, one per corner
   * - pad list and bond map
     - ``pads.rst`` and a CSV of the same table, both generated from
       ``flow/pads.tsv``

Open items
----------

``signoff/pending`` lists what sign-off still fails, and the Open list of
``README.md`` gives the causes and what has been tried. On run 31:

.. list-table::
   :header-rows: 1

   * - check
     - run 31
   * - setup and hold
     - pass in every mode and corner (setup +0.006 ns at slow in ``func``
       and ``bist``, hold +0.080 ns at fast)
   * - slew, capacitance, fanout, clock slew, port skew
     - pass; the own clock slew check passes in every mode and corner
       (register clock pins at most 154.3 ps at slow, macro clock pins
       227.1 ps)
   * - top signal layer
     - a ``tool:`` row, because sign-off counts the 48 bond pads as nets above
       Metal5; ``scripts/check_signal_layers.py`` finds all signal wiring on
       Metal1 to Metal5
   * - LVS
     - passes (22 items)
   * - DRC
     - passes every item on run 31's GDS with seal ring and fill (the main
       rules, density and the six decks of the extra rules); sign-off notes
       and does not count 1,024 markers inside the kit's pad cells, where a
       bond pad meets its I/O cell
   * - release bars (``signoff run --release``)
     - SIGNOFF FAIL on run 31 (``runs/020``): at a release the ``tool:``
       row counts as failed; the other 29 groups pass, and the record item
       finds run 31's figures in the committed ``runs/signoff.csv``

What has not been characterised:

- No silicon exists. Every figure comes from static timing or simulation.
- The pad ring's current, the supply order and the ramp.
- The per-pad supply current. The supply check holds each pad's straps to
  the whole rail's current, which is a bound, not the pad's share.
- Upset tolerance, shown only in the five upset-injection runs on the RTL
  of commit 373223d (``tb/README.rst``).
- A failing macro in silicon. The kit's memory models never fail, so the
  BIST fail bits are seen set only with the bench's own planted faults (a
  stuck bit, a coupling fault).
- Scan capture, ATPG and fault coverage (above).
