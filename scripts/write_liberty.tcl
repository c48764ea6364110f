# Timing model of the chip at one corner, on sign-off's extraction

source [file join [file dirname [info script]] view_inputs.tcl]

# Parasitics, every driven wire annotated
view_read_spef $::env(VIEW_SPEF)

# Functional constraints with the tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# write_timing_model counts a clock port's driving cell into every arc, so
# the model must come from constraints without one.
file mkdir [file dirname $::env(VIEW_FILE)]
set constraints [file rootname $::env(VIEW_FILE)]_applied.sdc
write_sdc -no_timestamp $constraints
set handle [open $constraints]
set applied [read $handle]
close $handle
file delete $constraints
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [get_full_name $source]
        if {[regexp "set_driving_cell\[^\n\]*\\{$port\\}" $applied]} {
            utl::error FLW 952 "clock port $port has a driving cell in $::env(VIEW_SDC)"
        }
    }
}

report_worst_slack -max
report_worst_slack -min

# The forwarded TX_CLK is a generated clock on an output port, and the model
# gives that pin arcs from itself alone (run 22 at slow: a 7.2 ns rise and a
# 52 ns fall after its own rising edge, negative delays after the falling
# one), which mean nothing. The transmit outputs are modelled against
# RX_CLK, and the forwarded clock's own delay must be taken from the netlist,
# SPEF and SDC views.

write_timing_model -library_name delgany_$corner -cell_name delgany $::env(VIEW_FILE)
