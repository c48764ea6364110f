# Hold at the fast corner on the global route's parasitics, and drivers
# beside the SRAM input pins near their slew limit (macro_pin_drivers.tcl)
#
# The flow's global route repairs with the slow corner alone (Makefile,
# GRT_CORNERS), so hold at fast is repaired here, in a session with both
# corners, so that the hold buffers keep setup at slow. The transmit
# outputs are left out: with both corners loaded, the forwarded TX_CLK
# takes the other corner's latency. On run 25's global route, a session
# with the fast corner alone took hold from -0.44 to -0.07 ns and setup at
# slow from +0.01 to -0.77 ns (308 endpoints); with both, setup stayed
# at -0.33 ns on 6 endpoints.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source [file join [file dirname [info script]] checks.tcl]
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] route_rc.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set transmit_outputs [get_ports {TX_VALID TX_DATA* RX_CREDIT}]
set_false_path -to $transmit_outputs
report_worst_slack -min
report_worst_slack -max

# The detailed placer is set up first: insert_buffer places each driver
# through it (it stops with SIGFPE in a session that has not legalized).
global_route -start_incremental
clear_blocked_square
detailed_placement
source [file join [file dirname [info script]] macro_pin_drivers.tcl]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
# The SRAM diodes back beside their pins and gates after global route's
# repairs, the drivers and the hold buffers (sram_diodes.tcl)
source [file join [file dirname [info script]] sram_diodes.tcl]
rehome_sram_diodes
clear_blocked_square
join_regions
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
estimate_parasitics -global_routing

report_worst_slack -min
report_worst_slack -max
unset_path_exceptions -to $transmit_outputs
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
