Delgany-MC interface
====================

The host sees a memory of 2,048 64-bit words behind a request link and a
response link, and a set of 16-bit registers behind an SPI port. This page
gives everything that can be observed at the pins, with the outcome wherever
requests can meet on one word or one resource.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - function
   * - ``RX_CLK``
     - in
     - 25 to 100 MHz
     - receive link clock from the host; also clocks the transmit link
   * - ``RX_VALID``
     - in
     - RX_CLK
     - a beat is on ``RX_DATA``
   * - ``RX_DATA[15:0]``
     - in
     - RX_CLK
     - request beats; scan inputs in shift
   * - ``RX_CREDIT``
     - out
     - TX_CLK
     - one high cycle returns one request credit
   * - ``TX_CLK``
     - out
     - as ``RX_CLK``
     - ``RX_CLK`` inverted; the host samples on its rising edge
   * - ``TX_VALID``
     - out
     - TX_CLK
     - a beat is on ``TX_DATA``
   * - ``TX_DATA[15:0]``
     - out
     - TX_CLK
     - response beats; scan outputs in shift
   * - ``TX_CREDIT``
     - in
     - RX_CLK
     - one high cycle grants one response credit
   * - ``CLK``
     - in
     - 80 to 117.5 MHz
     - core clock; 25 MHz in scan shift
   * - ``RST_N``
     - in
     - async
     - chip reset, active low
   * - ``SPI_SCK``
     - in
     - up to 10 MHz
     - SPI clock, mode 0
   * - ``SPI_CS_N``
     - in
     - SCK
     - SPI chip select, active low
   * - ``SPI_MOSI``
     - in
     - SCK
     - SPI data in, sampled on SCK rising
   * - ``SPI_MISO``
     - out
     - SCK
     - SPI data out, changes on SCK falling
   * - ``IRQ``
     - out
     - level
     - interrupt, high while an enabled status bit is set
   * - ``BIST_PASS``
     - out
     - level
     - high after a BIST run in which all eight macros passed
   * - ``SCAN_EN``
     - in
     - static
     - scan shift enable, effective only with ``TEST_MODE``
   * - ``TEST_MODE``
     - in
     - static
     - test mode; low in normal operation

The three clocks are asynchronous and may run in any ratio within these
ranges. Times given below in microseconds are for ``RX_CLK`` at 100 MHz and
``CLK`` at 117.5 MHz.

Board timing: receive data and ``TX_CREDIT`` arrive 1.0 to 4.0 ns after
``RX_CLK`` rises. The host needs ``TX_DATA``, ``TX_VALID`` and ``RX_CREDIT``
3.0 ns before and 1.0 ns after ``TX_CLK`` rises, at 10 pF. SPI inputs settle
within 35 ns of SCK falling, and ``SPI_MISO`` is valid 35 ns before SCK rises.

Request link
------------

The host sends a beat on every ``RX_CLK`` rising edge at which ``RX_VALID``
is high. Beats of one packet need not be contiguous, and packets may follow
each other without a gap.

.. list-table:: Request packets
   :header-rows: 1

   * - beat
     - write
     - read
   * - 0, header
     - bit 15 = 1, bits 14:8 = 0, bits 7:0 byte enables
     - bit 15 = 0, bits 14:0 = 0
   * - 1, address
     - bits 10:0 word address, bits 15:11 = 0
     - bits 10:0 word address, bits 15:11 = 0
   * - 2 to 5, data
     - word bits 15:0, 31:16, 47:32, 63:48
     - none

Byte enable ``i`` covers word bits ``8i+7:8i``. Bits shown as 0 are ignored
by the chip. A write whose enables are all set is a full-word write. Any
other write, including one with no enables, is a partial write.

The host may start a packet only while it holds a request credit, and each
packet spends one. After reset the chip grants 8 credits, one pulse per
``RX_CLK`` cycle, and then returns one credit for each request that it takes
out of its receive FIFO. A credit pulse is one ``RX_CLK`` cycle of
``RX_CREDIT`` high. The chip's credit loop assumes that the host can start a
packet within 2 cycles of seeing a credit. A packet sent without a credit is
dropped if the receive FIFO is full.

Response link
-------------

The chip answers every read with one response, in request order, and sends
nothing for writes. A response is five beats with ``TX_VALID`` high, launched
on ``RX_CLK`` rising edges so that they are centred on ``TX_CLK`` rising
edges.

.. list-table:: Response packet
   :header-rows: 1

   * - beat
     - content
   * - 0, header
     - bits 15:14 status, bits 13:11 = 0, bits 10:0 word address
   * - 1 to 4, data
     - word bits 15:0, 31:16, 47:32, 63:48

.. list-table:: Status
   :header-rows: 1

   * - code
     - meaning
     - data
   * - 00
     - clean
     - as stored
   * - 01
     - a single-nibble error was corrected in one or both codes
     - corrected
   * - 10
     - at least one code is uncorrectable
     - each uncorrectable code's nibbles as stored, the other code corrected

The chip starts a response only while it holds a response credit. The host
grants one with each one-cycle pulse on ``TX_CREDIT``, and the chip counts up
to 31 outstanding credits. Once started, a response is sent in five
consecutive cycles, and a following response may start in the next cycle.
Without contention, a read's response header leaves at most 6 ``RX_CLK``
cycles plus 12 ``CLK`` cycles after the ``RX_CLK`` edge that samples its
last request beat.

Memory behaviour
----------------

Each word is stored with two interleaved Reed-Solomon codes (``plan.rst``,
Codes). Code 0 covers the even nibbles and code 1 the odd nibbles, and each
corrects any one bad nibble. Reads return corrected data, and the status
says what was found. Reads do not write corrected data back. The scrubber
does that for every word in the background.

After a core reset every word holds zero with a valid code. A partial write
reads the word, corrects it, replaces the enabled bytes and writes the whole
word back. If that read is uncorrectable, the merged word is written with
all its check bits inverted. It then reads as uncorrectable (status 10)
until a full-word write replaces it, and every such read and every scrub of
it counts as uncorrectable.

Ordering
~~~~~~~~

Requests take effect in the order in which they arrive on the link. The
outcomes where requests meet on one word:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - read after write
     - the read returns the write's data, full or partial
   * - write after write
     - the younger write's bytes win where both are enabled
   * - byte writes to one word in a row
     - merged in the queue into one write while the older write waits, with
       the data of applying them one after the other. Writes whose enables
       together cover all eight bytes become one full-word write, which
       reads nothing, so it counts nothing and clears poison, and an armed
       ``INJECT`` goes into it. Whether writes merge depends on timing.
   * - write after read
     - the read returns the data from before the write, however long the
       read waits for a response credit
   * - read after read
     - responses leave in request order
   * - scrub write-back against a host write
     - the host write wins; a write-back that would overwrite it is cancelled
   * - scrub against a host read or partial write
     - both see the corrected word; the order is free
   * - BIST against traffic
     - BIST waits for accesses in flight, holds traffic while it runs and
       leaves every word holding zero; queued writes then take effect. A
       request whose last beat comes 100 ns or more after the keyed write's
       last data bit waits for the run, and an earlier one may be served
       before or after it.

Response credits never reorder responses. A read waits at the head of the
queue until the transmit FIFO has room for it, and everything behind it
waits too.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - minimum length
     - afterwards
   * - ``RST_N`` low
     - everything: memory contents, queue, both links, registers
     - 100 ns
     - the chip writes zero to every word (1,024 core cycles), then grants
       8 request credits
   * - CSR link reset (``CTRL.LINK_RESET`` = 1)
     - both links, both FIFOs and the requests in them, request and response
       credits, every read not yet answered
     - held by software, one SPI frame or more
     - the chip grants 8 request credits
   * - ``SPI_CS_N`` high
     - the current SPI frame
     - 100 ns
     - the next frame starts at ``SPI_CS_N`` falling

While the link domain is in reset, ``RX_CREDIT`` and ``TX_VALID`` stay low and
``RX_VALID`` and ``TX_CREDIT`` are ignored. No port accepts a transfer while
the logic behind it is in reset.

Link reset restart. The host stops sending before it sets the link reset and
forgets both its credit counts. Requests still in the receive FIFO are
discarded. Writes that have left it still take effect, and reads not yet
answered are discarded and never answered. A host that must keep its last
writes first waits until all 8 request credits have come back, granting
response credits as needed, so that the receive FIFO is empty. After the
link reset is cleared, the chip grants 8 fresh request credits. From the
SPI frame that sets the link reset until the frame that clears it begins, the
host ignores ``TX_VALID`` and ``RX_CREDIT``, since a response or credit can
still leave while the reset crosses into the link clock. The fresh credits
can come before the clearing frame ends. The host must not set the link
reset while BIST runs: a read held behind BIST is not yet in the pipeline
that the reset clears, and would be answered after the restart.

After ``RST_N``, as after a link reset, the host grants its first response
credits only after it has seen the first request credit, so that no credit
pulse reaches the chip while its link is still in reset.

``SPI_CS_N`` must stay high for at least 100 ns after ``RST_N`` rises. A
frame in progress when ``RST_N`` rises is ignored up to the next rise of
``SPI_CS_N``, and a frame that starts less than 100 ns after it can be
ignored in the same way.

SPI
---

Mode 0: the master changes ``SPI_MOSI`` on SCK falling and samples
``SPI_MISO`` on SCK rising, most significant bit first. A frame starts with
``SPI_CS_N`` falling and a command byte: bit 7 is 1 for a write and 0 for a
read, bits 6:0 the register address.

- write: the command byte and 16 data bits, 24 SCK cycles. The register is
  written once, within 4 CLK cycles of the SCK rise that samples the last
  data bit. Further bits up to ``SPI_CS_N`` rising are ignored, and a frame
  cut short writes nothing.
- read: the command byte, one turnaround byte and 16 data bits on
  ``SPI_MISO``, 32 SCK cycles. MOSI is ignored after the command byte. The
  register is read once, during the turnaround byte. ``SPI_MISO`` is low
  outside the data bits.

Registers
~~~~~~~~~

All registers are 16 bits. Unlisted addresses, and bits that a row does not
name, read 0 and ignore writes. Counters saturate at 0xFFFF and any write to
a counter clears it.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - RO
     - 0xDE1C
     - chip identifier
   * - 0x01
     - ``CTRL``
     - RW
     - 0x000C
     - bit 0 LINK_RESET, bit 1 IRQ on corrected, bit 2 IRQ on uncorrectable,
       bit 3 IRQ on parity, bit 4 IRQ on disagreement
   * - 0x02
     - ``SCRUB``
     - RW
     - 0x80FF
     - bit 15 enable, bits 11:0 interval: one scrub read every interval+1
       cycles (0 = every cycle)
   * - 0x03
     - ``STATUS``
     - RO, W1C
     - 0x0000
     - bit 0 init done (RO), bit 1 corrected, bit 2 uncorrectable, bit 3
       parity, bit 4 disagreement (sticky, write 1 to clear)
   * - 0x04
     - ``CORRECTED``
     - counter
     - 0
     - reads (host, partial-write and scrub) with status 01, where a scrub
       read discarded by a rewind (``plan.rst``, Scheduler slots) is not
       counted
   * - 0x05
     - ``UNCORRECTABLE``
     - counter
     - 0
     - the same with status 10
   * - 0x06
     - ``PARITY``
     - counter
     - 0
     - FIFO entries read with a parity error, both FIFOs
   * - 0x07
     - ``DISAGREE_QUEUE``
     - counter
     - 0
     - cycles in which a ``merge_queue`` voter saw its copies differ
   * - 0x08
     - ``DISAGREE_SCHED``
     - counter
     - 0
     - the same for ``bank_scheduler``
   * - 0x09
     - ``DISAGREE_DECODE``
     - counter
     - 0
     - the same for the six ``rs_decoder`` copies, where the read capture
       registers are compared only in a cycle in which they hold a read
   * - 0x0A
     - ``DISAGREE_SINGLE``
     - counter
     - 0
     - the same for the self-voting registers of the single units (for the voters on RX_CLK, in ``link_rx``, ``link_tx`` and the FIFOs' RX_CLK sides, the count is one for each change of a flag that reaches CLK, so two disagreements closer than about four CLK cycles may count once). The votes of separate synchronizers of one signal (FIFO pointer crossings, reset synchronizers, ``init_done`` and the SPI command toggle) are not counted, and no counter counts in the cycle after the copies' resets release, so with no upset every ``DISAGREE`` counter stays 0
   * - 0x0B
     - ``SCRUB_PASSES``
     - counter
     - 0
     - completed scrub passes over all 2,048 words
   * - 0x0C
     - ``BIST_CTRL``
     - RW
     - 0x0000
     - write 0xB157 to start BIST, other values are ignored; reads bit 0
       running, bit 1 done
   * - 0x0D
     - ``BIST_RESULT``
     - RO
     - 0x0000
     - bits 7:0 pass and bits 15:8 fail of macros 0 to 7; macro 2b is the
       data macro and 2b+1 the check macro of bank b
   * - 0x0E
     - ``INJECT``
     - RW
     - 0x7F7F
     - bit 15 arm, bits 14:8 and 6:0 two codeword bit numbers (0 to 63 data,
       64 to 79 check, 80 to 127 none)
   * - 0x0F
     - ``SCRATCH``
     - RW
     - 0x0000
     - no function

``IRQ`` is high while any of STATUS bits 1 to 4 is set with its CTRL enable.
``BIST_PASS`` is high from the end of a BIST run in which all eight macros
passed until the next BIST start or reset.

Error injection. While ``INJECT.arm`` is set, the next host write to reach
the memory (a full-word write or the merged write of a partial write) is
stored with the named codeword bits inverted, and ``arm`` then clears. A
bit named twice is inverted once.
Inverting two bits of one nibble makes a correctable error; bits in two
nibbles of one code make an uncorrectable one (or, for some pairs, a wrong
correction, which the code cannot tell apart).

BIST
~~~~

Writing 0xB157 to ``BIST_CTRL`` starts a March C- test of all eight macros
in parallel (10 operations on each of the 512 rows). The chip stops granting
accesses, waits for those in flight, runs the test in about 5,150 core
cycles and resumes. Requests keep queueing while it runs, so the request link
stalls for about 45 us. The result is in ``BIST_RESULT`` and on
``BIST_PASS``, and every word holds zero afterwards. A start clears done and
``BIST_RESULT``. A start during the start-up clear runs once the clear has
finished, and a start while BIST runs is ignored.

Test
----

``TEST_MODE`` and ``SCAN_EN`` are low in normal operation. With
``TEST_MODE`` high the RX_CLK and SCK domains run on ``CLK`` and the reset
synchronizers are bypassed. With both high the 16 scan chains shift from
``RX_DATA[15:0]`` to ``TX_DATA[15:0]`` at 25 MHz.

The link reset does not reach the links or FIFOs while ``TEST_MODE`` is
high, but reads are still discarded unanswered, so ``CTRL.LINK_RESET`` must
stay 0 there.
