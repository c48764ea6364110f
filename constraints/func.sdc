# Functional mode
source [file join [file dirname [info script]] common.tcl]

# Test straps
# TEST_MODE low keeps the link and SPI domains on their own clocks, the reset
# synchronizers in circuit and every scan enable low.
set_case_analysis 0 [get_ports TEST_MODE]

source [file join [file dirname [info script]] functional.tcl]
