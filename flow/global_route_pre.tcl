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
# 15 iterations, and 0.5, 0.35, 0.1 and 0.1 gave 461.
# GLOBAL_ROUTE_ADJUSTMENTS (layer and value pairs) overrides them for a
# variant.
set adjustments {Metal2 0.4 Metal3 0.25 Metal4 0.1 Metal5 0.1}
if {[info exists ::env(GLOBAL_ROUTE_ADJUSTMENTS)] && $::env(GLOBAL_ROUTE_ADJUSTMENTS) ne ""} {
    set adjustments $::env(GLOBAL_ROUTE_ADJUSTMENTS)
}
foreach {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Antenna diodes at the SRAMs
#
# The macros' abstracts carry no antenna values, so the router's antenna
# repair cannot see a long wire into a macro input, nor one from a macro
# output to a gate. Each macro input and each gate that a macro drives gets
# a diode beside it. A diode inside a copy's band joins that copy's group.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set dbu [$block getDbUnitsPerMicron]
set offset [expr {round(4.0 * $dbu)}]

proc add_diode {block master net x y group} {
    set name "sram_antenna_$::sram_diode_count"
    incr ::sram_diode_count
    set diode [odb::dbInst_create $block $master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    if {$group ne "NULL"} {
        $group addInst $diode
    }
}
set ::sram_diode_count 0

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
            set y [expr {[$macro_box yMin] - $offset - [$diode_master getHeight]}]
        } else {
            set y [expr {[$macro_box yMax] + $offset}]
        }
        if {[$iterm isInputSignal]} {
            add_diode $block $diode_master $net $x $y NULL
            continue
        }
        foreach sink [$net getITerms] {
            set sink_inst [$sink getInst]
            if {![$sink isInputSignal] || [[$sink_inst getMaster] isBlock]} {
                continue
            }
            lassign [$sink_inst getLocation] sink_x sink_y
            add_diode $block $diode_master $net $sink_x $sink_y [$sink_inst getGroup]
        }
    }
}
utl::info FLW 981 "$::sram_diode_count antenna diodes added at the SRAMs"

global_connect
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
check_placement -verbose
