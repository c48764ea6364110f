# Constraints of one mode as the timer reads them once the tree is built

source [file join [file dirname [info script]] view_inputs.tcl]

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

file mkdir [file dirname $::env(VIEW_FILE)]
write_sdc -no_timestamp -digits 6 $::env(VIEW_FILE)
