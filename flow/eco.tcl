# Timing ECO on the routed chip
#
#   ECO_ODB=6_final.odb ECO_SPEF_DIR=signoff/parasitics ECO_OUT=results/eco \
#       openroad -no_init -threads N -exit flow/eco.tcl
#
# Timed on sign-off's own extraction, at the slow corner for setup and the
# fast one for hold. Repairs move and add cells, and only the nets whose
# pins changed are routed again. Writes 6_1_fill.odb and .sdc for the
# flow's final report and GDS.

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir checks.tcl]
source [file join $flow_dir copies.tcl]

foreach name {ECO_ODB ECO_SPEF_DIR ECO_OUT FLOW_CONSTRAINTS PLATFORM_DIR} {
    if {![info exists ::env($name)]} {
        utl::error FLW 990 "$name is not set"
    }
}

# Libraries and parasitics, one corner each for setup and hold
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corners {
    slow slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C
    fast fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C
}
define_corners slow fast
foreach {corner cells pads macros} $corners {
    read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cells.lib
    read_liberty -corner $corner $kit/sg13g2_io/lib/$pads.lib
    foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$macros.lib
    }
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc [file join $flow_dir flow.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach {corner cells pads macros} $corners {
    set spef [file join $::env(ECO_SPEF_DIR) $cells.spef]
    if {![file exists $spef]} {
        utl::error FLW 991 "no parasitics $spef"
    }
    read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Pins of every net before the repair
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[[$inst getMaster] getName]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}
set before [net_pins $block]

# Repair
#
# Slew and capacitance first (sign-off's electrical check), then setup and
# hold. The transmit ports are left out, as after the tree: with both corners
# loaded the forwarded TX_CLK takes the other corner's latency.
set transmit_outputs [get_ports {TX_VALID TX_DATA* RX_CREDIT}]
set_false_path -to $transmit_outputs
remove_fillers
repair_design -verbose
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -match_cell_footprint -verbose
repair_timing -hold -hold_margin 0.05 -match_cell_footprint -verbose
unset_path_exceptions -to $transmit_outputs
clear_blocked_square
detailed_placement
check_placement -verbose
utl::info FLW 992 [format "closest copies of a single-logic register: %.1f um" [single_copy_gap $block]]

write_db [file join $::env(ECO_OUT) eco_placed.odb]

# Wires of the nets whose pins changed or moved
set after [net_pins $block]
set changed 0
dict for {name terms} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
}
utl::info FLW 993 "$changed nets routed again"

# Routing of the changed nets
#
# The resizer cannot rebuffer from the router's incremental state of a
# database read from disk (RSZ-0074), so the repair estimates new nets from
# their placement, and global route then runs whole. Detailed routing keeps
# the wires that are left and routes only the nets without them.
source [file join $flow_dir routing_layers.tcl]
foreach {layer adjustment} {Metal2 0.4 Metal3 0.25 Metal4 0.1 Metal5 0.1} {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -congestion_report_file [file join $::env(ECO_OUT) eco_congestion.rpt]
detailed_route -output_drc [file join $::env(ECO_OUT) eco_route_drc.rpt] -verbose 1

# Antennas of the routed nets, as the flow repairs them after routing
for {set round 0} {$round < 5 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc [file join $::env(ECO_OUT) eco_route_drc.rpt] -verbose 1
}
check_antennas -report_file [file join $::env(ECO_OUT) eco_antennas.log]
filler_placement $::env(FILL_CELLS)
global_connect
check_supplies -grid

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db [file join $::env(ECO_OUT) 6_1_fill.odb]
write_sdc [file join $::env(ECO_OUT) 6_1_fill.sdc]
