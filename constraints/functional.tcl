# Clocks, ports and crossings at speed, shared by func, bist and the flow

# Core clock
set core_period 8.511
create_clock -name CLK -period $core_period [get_ports CLK]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks CLK]
set_clock_uncertainty -hold 0.05 [get_clocks CLK]

# Link clock and the forwarded transmit clock
set link_period 10.0
create_clock -name RX_CLK -period $link_period [get_ports RX_CLK]
set_clock_uncertainty -setup [expr {0.03 * $link_period}] [get_clocks RX_CLK]
set_clock_uncertainty -hold 0.05 [get_clocks RX_CLK]

create_generated_clock -name TX_CLK -source [get_ports RX_CLK] -divide_by 1 -invert [get_ports TX_CLK]
set_clock_uncertainty -setup [expr {0.03 * $link_period}] [get_clocks TX_CLK]
set_clock_uncertainty -hold 0.05 [get_clocks TX_CLK]

# SPI clock
set spi_period 100.0
create_clock -name SCK -period $spi_period [get_ports SPI_SCK]
set_clock_uncertainty -setup [expr {0.03 * $spi_period}] [get_clocks SCK]
set_clock_uncertainty -hold 0.05 [get_clocks SCK]

# Receive link
# The host launches on RX_CLK rising, 1.0 to 4.0 ns ahead of the data at the pins.
set receive_inputs [get_ports {RX_VALID RX_DATA* TX_CREDIT}]
set_input_delay -clock RX_CLK -min 1.0 $receive_inputs
set_input_delay -clock RX_CLK -max 4.0 $receive_inputs

# Transmit link
# Data leaves on RX_CLK rising and the host samples on TX_CLK rising, half a
# period later, with 3.0 ns setup and 1.0 ns hold.
set transmit_outputs [get_ports {TX_VALID TX_DATA* RX_CREDIT}]
set_output_delay -clock TX_CLK -max 3.0 $transmit_outputs
set_output_delay -clock TX_CLK -min -1.0 $transmit_outputs

# SPI
# The master changes MOSI and CS_N on SCK falling and samples MISO on SCK
# rising. CS_N is also the frame logic's asynchronous reset, so its release
# is a recovery check against the first SCK rising edge.
set spi_inputs [get_ports {SPI_MOSI SPI_CS_N}]
set_input_delay -clock SCK -clock_fall -min 0.0 $spi_inputs
set_input_delay -clock SCK -clock_fall -max 35.0 $spi_inputs
set_output_delay -clock SCK -max 35.0 [get_ports SPI_MISO]
set_output_delay -clock SCK -min 0.0 [get_ports SPI_MISO]

# Status
# IRQ and BIST_PASS are levels that the host reads at any time, so they have
# no budget of their own and are only bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -to [get_ports {IRQ BIST_PASS}]

# Chip reset
# RST_N is asynchronous. Its assertion must reach every reset synchronizer,
# and through their clear arcs every flip-flop, well inside the 100 ns
# minimum pulse. Release is timed by the synchronizers' own clocks.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports RST_N]
set_false_path -hold -from [get_ports RST_N]

# Crossings
# Every path between the asynchronous clocks is bounded to one core period.
# That keeps each Gray pointer to one changing bit in flight, and lets the
# FIFO words and SPI command registers settle before the pointer or toggle
# that qualifies them has left its two-flop synchronizer. Hold has no
# meaning between unrelated clocks. The link and SPI domains share no
# functional path, but a scan chain may run from one into the other, and
# these modes time scan inputs with the scan enable low (run 18's chains: a
# lockup latch of the link domain into the MISO register's scan input,
# -0.47 ns against a 5 ns window between unrelated edges). So each clock's
# bound covers both other clocks, whichever pairs a placement's chains make.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks RX_CLK] -to [get_clocks {CLK SCK}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks CLK] -to [get_clocks {RX_CLK SCK}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks SCK] -to [get_clocks {CLK RX_CLK}]
set_false_path -hold -from [get_clocks RX_CLK] -to [get_clocks {CLK SCK}]
set_false_path -hold -from [get_clocks CLK] -to [get_clocks {RX_CLK SCK}]
set_false_path -hold -from [get_clocks SCK] -to [get_clocks {CLK RX_CLK}]

# Scan inputs of the chains' first flops
# The receive inputs also reach the SCD pins of the chains' first flops.
# SCD is selected only while SCAN_EN and TEST_MODE are both high, so with
# TEST_MODE held low these paths carry nothing in func and bist, and shift
# times them against CLK. Under the one-period crossing bound they read
# 0.40 ns short in run 22 (RX_DATA[10] into a decoder's chain head), behind
# the delay that hold repair in shift puts on them. They keep a bound, as
# every crossing must, of two core periods: every path launched by RX_CLK
# (the receive inputs and the link registers) into the SCD pin of a CLK or
# SCK flop, which carries nothing in these modes either. The bound names
# the clock and not the ports: with a bound from the ports themselves
# (commit 15e4a9c), sign-off's crossing check took the receive inputs for
# asynchronous and listed their own port registers as 24 crossings without
# an entry (run 29). Paths into RX_CLK flops' SCD pins stay timed in RX_CLK.
# Before scan replacement there are no SCD pins.
set scan_data_pins [get_pins -quiet -of_objects [all_registers -clock [get_clocks {CLK SCK}]] -filter "lib_pin_name == SCD"]
if {[llength $scan_data_pins]} {
    set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_clocks RX_CLK] -to $scan_data_pins
}

# SPI_CS_N also feeds the csr synchronizer that arms the SPI slave. Its bound
# into CLK counts from SCK falling, so it is the master's 35 ns plus 10 ns on
# the chip.
set_max_delay 45.0 -ignore_clock_latency -from [get_ports SPI_CS_N] -to [get_clocks CLK]

# Clocks propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
