006 Testbench, coverage and mutants on the RTL
==============================================

``signoff run signoff/delgany.toml --only lock,design,bench,coverage,mutants``
ran on commit ee7b15e (QUEUE_DEPTH 4) with the testbench's last error-value
loop added, as ``.ci/run`` does. All twelve bench runs pass in 17 s, and the workload run keeps both links
busy in every cycle of its steady window::

    PASS  bench        17 of 17 items passed, 17 s
    PASS  coverage     3 of 3 items passed, 20 s
    OPEN  mutants      1 of 2 items passed, 143 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent)
    figures: bench_link_rate_pct=100 bench_bist_cycles=5131

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - bar
   * - link rate, lower of the two links
     - 100%
     - at least 99%
   * - BIST, start to done
     - 5,131 cycles
     - under 12,000
   * - lines covered
     - 98.5%
     - 90%
   * - branches covered
     - 98.6%
     - 90%
   * - mutants over all modules
     - 23 of 30 (77%)
     - 85%
   * - mutants in control logic
     - 14 of 20 (70%)
     - 70%

At depth 8 the same bench passed; the move to depth 4 made the link reset
run wait forever for its request credits, because it sent more reads than
the transmit FIFO and a 4-entry queue hold while response credits were
withheld. The run now sizes its burst to the queue. That was a fault of the
run, not of the design: with the host holding back response credits, a full
queue correctly stops the receive FIFO.

Survivors
---------

The clean clone of ee7b15e alone caught 22; a loop that puts an error on
every symbol of both codes then caught a GF(16) product bit of the decoder.
These mutants changed nothing that the bench saw. Each needs a better test;
none is answered by changing the design.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - why the bench misses it
   * - 0, ``spi_slave`` command_write stuck at 1 after a read
     - a read command also writes the last write's data
     - reads mostly follow writes to read-only or the same register
   * - 5, ``reset_sync`` bypass inverted
     - copy 1's reset in test mode
     - only seen through the disagreement counters in test mode
   * - 11, bank clock gate test enable stuck at 1
     - the bank's clock runs in every cycle
     - no function changes; a power-saving enable
   * - 19, ``fifo_rst_n`` stuck at 1
     - the FIFOs' CLK sides reset only through the cross reset
     - the cross reset from the link side also empties them
   * - 23, SPI clock mux CLK input inverted
     - the SPI domain's test clock
     - SPI is not used in test mode
   * - 24, transmit parity event stuck at 0
     - transmit FIFO parity errors not counted
     - no port can upset FIFO storage
   * - 27, a counter's bit 10 stuck at 0
     - counts above 1,023
     - no run counts that far
   * - 91, 92 (control), registers without reset
     - ``csr`` toggle copy, BIST enables start at random
     - the start value is outvoted or overwritten before it matters
   * - 93, 104, 107 (control), BIST sequence
     - the last read element, the MEN gap, the fail flag
     - the kit's memory models never fail, so BIST always passes
   * - 98 (control), link reset in test mode
     - the link reset is not blocked in test mode
     - the test-mode phase never sets the link reset

Not run: gate-level simulation, and every check after placement.
