# Antenna diodes at the SRAMs
#
# The macros' abstracts carry no antenna values, so the router's antenna
# repair cannot see a long wire into a macro input, nor one from a macro
# output to a gate. Each macro input and each gate that a macro drives gets
# a diode beside it.
#
# They are first placed before the tree (clock_tree_pre.tcl), so that the
# repairs after it time the nets with the diodes' load. On run 17 they were
# placed before global routing, after every repair: a buffer chain of the
# BIST data into bank 2 then drove 15 pins a stage in place of 8, and its
# stages took 0.8 to 1.1 ns in place of 0.4 at sign-off.
#
# The repairs after that split the nets and move the gates, and the diodes
# stay where they were: on run 28's final database 619 of the 1,863 ended
# 50 um or more from every other pin of their net, as stubs of up to 270 um
# on the SRAM pins that missed slew and capacitance at sign-off
# (runs/016). The legalizer also spread them along the one free row beside
# the macro's pin edge, 30 to 80 um from their pins. So each diode goes to
# a free spot found here, in the rows between the pin edge and the bands
# for a macro input, or beside the gate (inside the gate's region) for a
# gate that a macro drives, and rehome_sram_diodes puts them back after
# each repair (clock_tree.tcl, global_route_hold.tcl).

set ::sram_diode_count 0

source [file join [file dirname [info script]] spots.tcl]

# One diode on net, as near (x, y) as a free spot allows. A spot inside a
# region makes the diode a member of that region's group.
proc sram_diode_add {block net x y group direction max_rows max_sites} {
    set master $::sram_diode_master
    lassign $::spot_grid x_origin y_origin site_width row_height
    set width [expr {[$master getWidth] / $site_width}]
    set region [expr {$group eq "NULL" ? "" : [[$group getRegion] getName]}]
    if {$group eq "NULL"} {
        # Over bank 1 and bank 3 the six rows off the pin edge are full in
        # places (the bank's registers and the drivers), and the nearest
        # free site lay up to 100 um along them on run 28's tree. A spot in
        # the next band may be nearer: the diode then joins its group.
        set spot [best_spot $x $y $width $direction $max_rows $max_sites]
        if {$spot ne "" && [lindex $spot 2] ne ""} {
            set group [$block findGroup [lindex $spot 2]]
        }
    } else {
        set spot [free_spot $x $y $width $region $direction $max_rows $max_sites]
    }
    set name "sram_antenna_$::sram_diode_count"
    incr ::sram_diode_count
    set diode [odb::dbInst_create $block $master $name]
    if {$spot eq ""} {
        # Left to the legalizer
        $diode setLocation $x $y
        incr ::sram_diodes_unplaced
    } else {
        lassign $spot r s
        set dx [expr {$x_origin + $s * $site_width}]
        set dy [expr {$y_origin + $r * $row_height}]
        $diode setOrient [dict get $::spot_row_orient $r]
        $diode setLocation $dx $dy
        spot_mark [$diode getBBox]
        set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double([$block getDbUnitsPerMicron])}]
        if {$distance > $::sram_diodes_worst} {
            set ::sram_diodes_worst $distance
        }
    }
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    if {$group ne "NULL"} {
        $group addInst $diode
    }
}

# Every SRAM diode, for the nets as they stand: one beside each macro input
# pin, in the rows off the macro's pin edge, and one beside each gate that a
# macro output drives.
proc place_sram_diodes {} {
    set block [ord::get_db_block]
    set ::sram_diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set dbu [$block getDbUnitsPerMicron]
    set offset [expr {round(2.0 * $dbu)}]
    set ::sram_diodes_unplaced 0
    set ::sram_diodes_worst 0.0
    set cells [spot_grid $block]
    set before $::sram_diode_count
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
                set y [expr {[$macro_box yMin] - $offset}]
                set direction -1
            } else {
                set y [expr {[$macro_box yMax] + $offset}]
                set direction 1
            }
            if {[$iterm isInputSignal]} {
                sram_diode_add $block $net $x $y NULL $direction 12 200
                continue
            }
            foreach sink [$net getITerms] {
                set sink_inst [$sink getInst]
                if {![$sink isInputSignal] || [[$sink_inst getMaster] isBlock]} {
                    continue
                }
                set sink_box [$sink_inst getBBox]
                sram_diode_add $block $net [$sink_box xMax] [$sink_box yMin] \
                    [$sink_inst getGroup] 0 6 200
            }
        }
    }
    utl::info FLW 981 [format "%d antenna diodes placed at the SRAMs (%d cells on the grid), the farthest %.1f um from its pin, %d left to the legalizer" \
        [expr {$::sram_diode_count - $before}] $cells $::sram_diodes_worst $::sram_diodes_unplaced]
}

# The SRAM diodes removed and placed again for the nets as the repairs left
# them.
proc rehome_sram_diodes {} {
    set block [ord::get_db_block]
    set removed 0
    foreach inst [$block getInsts] {
        if {[string match sram_antenna_* [$inst getName]]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    utl::info FLW 915 "$removed SRAM antenna diodes removed to be placed again"
    set ::sram_diode_count 0
    place_sram_diodes
    global_connect
}
