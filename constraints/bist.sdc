# At-speed BIST through the macros' BIST ports
source [file join [file dirname [info script]] common.tcl]

# Test straps
# TEST_MODE low keeps the link and SPI domains on their own clocks, the reset
# synchronizers in circuit and every scan enable low.
set_case_analysis 0 [get_ports TEST_MODE]

# BIST port
# The bank voters hold A_BIST_EN high for the whole March run, so every
# macro reads and writes through its BIST port.
set memories [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *]
set_case_analysis 1 [get_pins -of_objects $memories -filter "lib_pin_name == A_BIST_EN"]

source [file join [file dirname [info script]] functional.tcl]
