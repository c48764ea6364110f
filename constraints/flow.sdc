# Flow constraints, the functional clocks with the test straps free
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] functional.tcl]

# Test straps
# TEST_MODE and SCAN_EN are left free, so that the flow also builds and
# repairs the test clock paths, the synchronizer bypasses and the shift
# paths, which sign-off times in shift with TEST_MODE held high. They get
# the tester's earliest change and half a core period at the latest.
set test_straps [get_ports {TEST_MODE SCAN_EN}]
set_input_delay -clock CLK -min 2.0 $test_straps
set_input_delay -clock CLK -max 4.0 $test_straps

# TEST_MODE is a strap: it is constant in every mode, and every sign-off
# mode holds it by case analysis, so its setup paths are false here. Timing
# them at the core period only made placement buffer a fanout tree that no
# mode uses. Its hold paths stay timed.
set_false_path -setup -from [get_ports TEST_MODE]

# SCAN_EN changes only in scan shift, where CLK runs at 40 ns and sign-off
# times it in mode shift against the tester's latest change at 10 ns, which
# leaves 30 ns. Here its setup is bounded to four core periods, which less
# this file's 4 ns input delay leave 30.0 ns, the same budget. The bound is
# a maximum delay from the port, so that it also replaces the one-period
# crossing bounds from CLK (functional.tcl), which otherwise hold the scan
# enable pins in RX_CLK and SCK to 4.5 ns. With two core periods (run 17)
# and with those crossing bounds (run 18's placement), the repairs after
# placement and after the tree spent their passes on scan enable pins, which
# sign-off passes in shift. Hold keeps its check at the launching edge.
set_max_delay [expr {4 * $core_period}] -from [get_ports SCAN_EN]

# Scan inputs in shift
# In shift the tester changes RX_DATA, RX_VALID, TX_CREDIT and SPI_CS_N 2 ns
# after CLK rises at the pins (shift.sdc), and they feed the chains' first
# flops, which CLK reaches only after the tree. Here those inputs are timed
# against RX_CLK and SCK, and their paths into CLK registers are crossings
# without a hold check, so no repair saw them: run 18's tree left -1.25 ns
# of hold at the slow corner in shift. The tester's earliest change is added
# as a minimum delay against CLK, so that hold repair covers them; no
# maximum delay is added, so no setup path is added.
set_input_delay -clock CLK -min 2.0 -add_delay [get_ports {RX_VALID RX_DATA* TX_CREDIT SPI_CS_N}]

# Receive inputs into the link's port registers against CLK
# With TEST_MODE free the port registers are also clocked by CLK through
# the test mux, so a receive input into one of them is a crossing from
# RX_CLK, bounded at one core period from the pin (functional.tcl). No mode
# times that path: in func and bist the port registers run on RX_CLK (a
# 10 ns period, the data at the pins 4 ns after the edge at the latest), and
# in shift the inputs are timed against CLK at 40 ns (shift.sdc). After
# variant r23's tree the bound left 0.65 ns of setup on RX_DATA[6], less
# than the hold repair needed against the RX_CLK tree (3 ns deep at the
# slow corner), which stopped at -0.80 ns. So it is false here. The chain
# heads that the same inputs feed keep the bound, as sign-off times them in
# func and bist.
set port_registers_d [get_pins {u_core/u_link_rx/beat_*_q*/D u_core/u_link_rx/u_valid_reg/copy*/D u_core/u_link_tx/u_grant_reg/copy*/D}]
set_false_path -setup -from [get_ports {RX_VALID RX_DATA* TX_CREDIT}] -through $port_registers_d -to [get_clocks CLK]

# Test clock paths
# With TEST_MODE free the link and SPI registers are also clocked by CLK
# through the test muxes. Their ports are timed against CLK by the tester in
# shift, so the pairs of a CLK register with a link or SPI port are false
# here. The registers' own paths stay timed against both clocks.
set_false_path -from [get_clocks CLK] -to [get_clocks TX_CLK]
set_false_path -from [get_ports SPI_MOSI] -to [get_clocks CLK]
set_false_path -from [get_clocks CLK] -to [get_ports SPI_MISO]

# Macro clock lead
# The SRAM clock pins hang on an early branch of the CLK tree, 0.6 to 0.9 ns
# ahead of the register leaves. Until the tree exists the pins get the
# smaller lead, which is the worse case for the read capture and for the
# macros' hold on A_DIN, so that placement and repair see both. Once the tree
# is built the lead is taken off and the real branch is timed, as at sign-off.
set memories [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *]
set macro_clock_pins [get_pins -of_objects $memories -filter "lib_pin_name =~ A*_CLK"]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    unset_clock_latency $macro_clock_pins
} else {
    set_clock_latency -0.6 $macro_clock_pins
}
