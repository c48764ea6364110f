# Before global routing

source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] copies.tcl]

# Clock nets without non-default rules
#
# In run 12 the router took the tree's rule off one clock net at a time under
# congestion and started its overflow iterations again after each, so the
# rules are removed before the first iteration.
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
utl::info FLW 980 "non-default rule removed from $cleared nets"

# Routing capacity
#
# The placer reads the adjustments of flow/routing_layers.tcl. Global route
# gets more of Metal2 to Metal5, because in run 13 it stayed at 2,200
# overflow after 15 iterations around rows B and C, where the nets between
# the spines cross. On the same database these adjustments gave 288 after
# 15 iterations, and 0.5, 0.35, 0.1 and 0.1 gave 461. Run 18's first
# tree (95,753 nets, 11.4 m of wire, a quarter more than run 17) ended with
# 88 overflows after 30 iterations at 0.4 and 0.25 on Metal2 and Metal3, so
# those two give a little more.
# GLOBAL_ROUTE_ADJUSTMENTS (layer and value pairs) overrides them for a
# variant.
set adjustments {Metal2 0.35 Metal3 0.2 Metal4 0.1 Metal5 0.1}
if {[info exists ::env(GLOBAL_ROUTE_ADJUSTMENTS)] && $::env(GLOBAL_ROUTE_ADJUSTMENTS) ne ""} {
    set adjustments $::env(GLOBAL_ROUTE_ADJUSTMENTS)
}
foreach {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Wire parasitics of the repairs on the global route, scaled to sign-off
source [file join [file dirname [info script]] route_rc.tcl]

# The antenna diodes at the SRAMs are placed before the tree
# (flow/sram_diodes.tcl), so that the repairs after it see their load.


# Repairs on the global route's parasitics
# The flow legalizes right after each repair, so the repair helpers are
# wrapped to let the new buffers join their region first.
if {[info commands ::flow_repair_design_helper] eq ""} {
    rename ::repair_design_helper ::flow_repair_design_helper
    proc ::repair_design_helper {args} {
        ::flow_repair_design_helper {*}$args
        clear_blocked_square
        join_regions
    }
    rename ::repair_timing_helper ::flow_repair_timing_helper
    proc ::repair_timing_helper {args} {
        ::flow_repair_timing_helper {*}$args
        clear_blocked_square
        join_regions
    }
}

global_connect
mark_supply_pins
clear_blocked_square
detailed_placement

# Copies moved by legalization
for {set round 0} {$round < 5} {incr round} {
    set gap [single_copy_gap $block]
    utl::info FLW 982 [format "closest copies of a single-logic register: %.1f um" $gap]
    if {$gap >= 20.0} {
        break
    }
    spread_copies $block [expr {9 + 2 * $round}] 20
    detailed_placement
}
if {[single_copy_gap $block] < 20.0} {
    utl::error FLW 994 "copies of a single-logic register closer than 20 um"
}

# Copies held in place
# The antenna repair of global route legalizes each diode it inserts, and
# in run 19 that moved one copy of a tx_fifo reset synchronizer to 16.3 um
# from another. The single logic's copies are locked from here on.
set held 0
dict for {key insts} [single_copies $block] {
    foreach inst $insts {
        $inst setPlacementStatus LOCKED
        incr held
    }
}
utl::info FLW 966 "$held copies of single-logic registers locked"
check_placement -verbose
