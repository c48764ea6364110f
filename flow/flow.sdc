# The flow reads a copy of this file from its results folder, so the
# project's constraints are sourced by their own path to find their parts.
source $::env(FLOW_CONSTRAINTS)

# Slew target of the flow's repairs
# The cells' Liberty limit (2.5 ns) lets a register drive a millimetre of
# wire: run 16's long nets came out of placement with up to 2.5 ns of slew
# and 1.9 ns of delay on one stage. 0.75 ns at the slow corner makes the
# repairs buffer them; the SRAM inputs keep their own Liberty limit of
# 0.6 ns. Sign-off holds the modes to Liberty's and their own SDC's limits;
# this one binds only the flow.
set ::flow_slew_target 0.75
set_max_transition $::flow_slew_target [current_design]

# Read capture margin
# The SRAMs' read data takes 6.4 ns from A_CLK at the slow corner, and the
# capture registers in the three copies must keep 0.5 ns of setup slack at
# sign-off. Run 21 routed with +0.508 ns and run 22 with +0.24 ns, since the
# flow aimed at its own 0.2 ns margin on the placement estimate. Here the
# macros' cell delays are derated by another 6.2%, 0.4 ns on the read data,
# so that the repairs aim at 0.6 ns. Sign-off's modes keep the common derate.
set ::sram_read_derate 1.115
set_timing_derate -late -cell_delay $::sram_read_derate [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *]

# Transmit ports before the tree
# TX_CLK is forwarded from RX_CLK through the clock tree, so until the tree
# exists it is ideal and the transmit ports and RX_CREDIT read up to 4.8 ns
# short (run 17, placement), while with the tree they pass at sign-off. The
# placement repair spent its passes on them, so they are left out until the
# tree is built; from then on they are timed as in sign-off's modes.
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
    set_false_path -to [get_ports {TX_VALID TX_DATA* RX_CREDIT}]
}
