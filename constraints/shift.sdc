# Scan test at 25 MHz on CLK
source [file join [file dirname [info script]] common.tcl]

# Test straps
# TEST_MODE high puts the link and SPI domains on CLK and bypasses the reset
# synchronizers. SCAN_EN stays free, so shift and capture are timed together,
# with hold between the domains that share CLK in test.
set_case_analysis 1 [get_ports TEST_MODE]

# Test clock
set test_period 40.0
create_clock -name CLK -period $test_period [get_ports CLK]
set_clock_uncertainty -setup [expr {0.03 * $test_period}] [get_clocks CLK]
set_clock_uncertainty -hold 0.05 [get_clocks CLK]

# The transmit clock pin carries inverted CLK through the test mux.
create_generated_clock -name TX_CLK -source [get_ports CLK] -divide_by 1 -invert [get_ports TX_CLK]
set_clock_uncertainty -setup [expr {0.03 * $test_period}] [get_clocks TX_CLK]
set_clock_uncertainty -hold 0.05 [get_clocks TX_CLK]

# Tester
# The tester drives inputs 2 to 10 ns after CLK rises at the pins and strobes
# outputs 10 ns before the next rise. RX_DATA carries the 16 scan inputs and
# TX_DATA the 16 scan outputs.
set test_inputs [get_ports {RX_VALID RX_DATA* TX_CREDIT SPI_MOSI SPI_CS_N SCAN_EN}]
set_input_delay -clock CLK -min 2.0 $test_inputs
set_input_delay -clock CLK -max 10.0 $test_inputs

set test_outputs [get_ports {TX_VALID TX_DATA* RX_CREDIT SPI_MISO IRQ BIST_PASS}]
set_output_delay -clock CLK -max 10.0 $test_outputs
set_output_delay -clock CLK -min 0.0 $test_outputs

# Chip reset
# RST_N reaches every flip-flop through the synchronizer bypass in test. It
# is asynchronous to the tester cycle and only bounded, as in func.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports RST_N]
set_false_path -hold -from [get_ports RST_N]

# Clocks propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
