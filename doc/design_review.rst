Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it: area and pins against the floorplan,
timing budgets across boundaries and corners, clock and power plans, and the
design's own hazards. Each row gives a failing case that was shown, its
severity, the fix now in the specification, and the test or run that covers
it. Bench runs are named by their ``+test`` argument (``tb/README.rst``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - A traffic read of bank 0 and a scrub read of bank 1 land in the north
       spine in one cycle, which decodes one word a cycle per copy.
     - The scrub slot goes only to the other bank group, or stays idle.
     - bench ``scrub`` (sequential traffic, scrubber at its highest rate,
       every response and the pass count checked); ``models/pipeline.m``
   * - R2
     - serious
     - Byte write to 0x010, read 0x010, read 0x021: the second read overtakes
       the first, and its data answers the first.
     - Only the queue head is granted, so requests reach the banks in
       arrival order; the response header echoes the word address.
     - bench ``ordering``; ``models/pipeline.m``
   * - R3
     - serious
     - A word filled byte by byte at full rate: a write merges into an entry
       whose read-modify-write read is already granted, and a byte is lost.
     - An entry's lanes close when its read is granted, and a merge is
       refused in the cycle of the grant.
     - bench ``ordering``; ``models/pipeline.m``
   * - R4
     - serious
     - Arbitrary SRAM contents at power-up make the first scrub pass
       "correct" about a third of the words and flag most of the rest.
     - The scheduler writes the all-zero codeword everywhere before the
       first credit; BIST also leaves zeros.
     - bench ``scrub`` (counters zero after the first pass); sign-off's gate
       simulations start from random memory contents
   * - R5
     - minor
     - Reads arrive faster than responses drain, and ``tx_fifo`` overflows
       seven reads into a burst.
     - A read is granted only while ``tx_fifo`` has room beyond the reads in
       flight.
     - bench ``credits``; ``models/pipeline.m``
   * - R6
     - serious
     - An SPI reset synchronizer released by SCK eats the first command bits
       after every reset.
     - No synchronizer in the SPI domain; the frame logic is held in reset
       while ``SPI_CS_N`` is high, and its fall is timed as recovery.
     - bench ``spi`` (first frame after each reset); recovery check in the
       sign-off timing
   * - R7
     - serious
     - An upset in the single register behind ``A_BIST_EN`` turns every
       access into a no-op with clean status.
     - BIST enable and run state are self-voting, each bank votes its own
       ``A_BIST_EN``, and BIST starts only on a keyed write.
     - upset run ``upset_bist`` (``tb/run_upsets.sh``); bench ``spi``
       (keyed write)
   * - R8
     - serious
     - An upset in the one CLK reset synchronizer resets all three copies;
       a ``SCAN_EN`` glitch does the same through the scan flops.
     - One synchronizer per copy, voted for the single logic; ``SCAN_EN``
       ANDed with ``TEST_MODE`` in each region.
     - upset run ``upset_reset`` (``tb/run_upsets.sh``); bench ``resets``
       (``SCAN_EN`` glitches)
   * - R9
     - serious
     - An upset on an empty ``rx_fifo``'s write pointer replays stale
       requests; one in the credit counter loses credits until the link
       stalls.
     - Self-voting pointers, synchronizers, counters and state; FIFO parity
       counted and raised on ``IRQ``.
     - upset runs ``upset_fifo`` and ``upset_credit``
       (``tb/run_upsets.sh``); ``upset_fifo`` fails on counts for
       pointer copies 1 and 2
   * - R10
     - minor
     - An access one cycle before or after ``A_BIST_EN`` changes is
       undefined in the datasheet, and the scrubber accesses every cycle.
     - ``bist_ctrl`` drains both slots and holds both ``MEN`` inputs low for a
       cycle on each side of every change.
     - bench ``bist`` (BIST under full traffic, traffic after it)
   * - R11
     - minor
     - The planned cell area is a floor, so the core side may be 1.93 mm
       rather than 1.85 mm.
     - The core side is set from the first synthesis and fixed at RTL
       freeze; the cell limit stays a ceiling at twice the estimate.
     - first synthesis record in ``runs/``
   * - R12
     - minor
     - The Liberty times ``A_DOUT`` only from ``A_CLK``, while BIST reads on
       ``A_BIST_CLK``; a separate BIST clock would be later than timed.
     - Both clock pins of a bank are one gated net on the early branch.
     - sign-off timing in mode ``bist``; the SRAM path script (not built yet)
   * - R13
     - minor
     - No output pad's Liberty limit reaches the 10 pF board load.
     - Every output uses the 16 mA pad, whose outside pin is held to its
       tables under ``[[timing.macro_pin]]``.
     - sign-off electrical and timing checks at 10 pF

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - A read waits for a response credit while a younger write to its word
       is granted, or merges into an older entry, and the read returns the
       younger data.
     - Only the queue head is granted, and a write merges only into the
       youngest entry of its word, so it never joins an entry older than a
       read.
     - bench ``ordering`` (write after a waiting read); ``models/pipeline.m``
   * - S2
     - serious
     - A partial write to a word with an uncorrectable error re-encodes the
       bad nibbles into a valid codeword, and the error vanishes.
     - The merged word is written with its check bits inverted (poison), so
       it reads as uncorrectable until a full-word write.
     - bench ``ecc``
   * - S3
     - serious
     - A link reset with reads waiting and credits held leaves stale
       responses and a credit count that disagrees with the host.
     - A restart rule: the host forgets its counts, the chip discards reads
       not yet answered, and response credits follow the first new request
       credit.
     - bench ``link_reset``; ``models/link.m``
   * - S4
     - serious
     - Raising ``SPI_CS_N`` resets the command toggle, which the core takes as
       a second command; a core reset in mid-frame decodes the rest of the
       frame as a command.
     - The toggle and command registers are reset by the core reset alone,
       and after a core reset the frame logic waits for ``SPI_CS_N`` high.
     - bench ``spi``
   * - S5
     - serious
     - Scan capture between the clocks that share ``CLK`` in test is timed in
       no mode, so hold failures there pass sign-off.
     - Mode ``shift`` fixes only ``TEST_MODE`` and leaves ``SCAN_EN`` free,
       so shift and capture are both timed at 25 MHz.
     - sign-off timing in mode ``shift``
   * - S6
     - serious
     - In ``TEST_MODE`` the SPI falling-edge register was clocked by inverted
       ``CLK``, so ``SPI_MISO`` had half of the 40 ns shift period for the
       clock's way to the register, the route to the north pads and the
       10 pF pad: it missed the tester's strobe by 1.74 ns (run 16).
     - The falling-edge clock has a test mux of its own, which gives the
       register ``CLK`` itself in ``TEST_MODE``.
     - sign-off timing in mode ``shift`` (``output_setup/shift``)
