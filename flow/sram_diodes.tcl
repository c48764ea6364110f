# Antenna diodes at the SRAMs, before the tree
#
# Placed before the clock tree, so that the repairs after the tree time the
# nets with the diodes' load. On run 17 they were placed before global
# routing, after every repair: a buffer chain of the BIST data into bank 2
# then drove 15 pins a stage in place of 8, and its stages took 0.8 to
# 1.1 ns in place of 0.4 at sign-off.
#
# The macros' abstracts carry no antenna values, so the router's antenna
# repair cannot see a long wire into a macro input, nor one from a macro
# output to a gate. Each macro input and each gate that a macro drives gets
# a diode beside it. A diode inside a copy's band joins that copy's group.
set block [ord::get_db_block]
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
