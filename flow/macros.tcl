# Bank rows in the west column
#
# Four rows of one data and one check macro, from the north: D (bank 0,
# pins down), C (bank 1, pins up), B (bank 2, pins down), A (bank 3, pins
# up). D and C face the north spine, B and A the south spine, and B and C
# stand back to back. Each macro's pin edge is put on a row boundary.

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc microns {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc snap_up {value step} {
    return [expr {($value + $step - 1) / $step * $step}]
}
proc snap_down {value step} {
    return [expr {$value / $step * $step}]
}

foreach bank {0 1 2 3} {
    foreach part {data check} {
        set inst [$block findInst u_core/u_bank$bank/u_$part]
        if {$inst eq "NULL"} {
            utl::error FLW 920 "macro u_core/u_bank$bank/u_$part not found"
        }
        dict set macros $bank $part $inst
    }
}
set data_master [[dict get $macros 0 data] getMaster]
set check_master [[dict get $macros 0 check] getMaster]
set macro_height [$data_master getHeight]
if {[$check_master getHeight] != $macro_height} {
    utl::error FLW 921 "data and check macros differ in height"
}

# Columns: west strip, data macro, gap, check macro
set data_x [expr {[$core xMin] + [microns $::env(WEST_STRIP_WIDTH)]}]
set check_x [expr {$data_x + [$data_master getWidth] + [microns $::env(MACRO_GAP)]}]

# Rows. A sits on the south strip and D below the north margin. The north
# spine holds only the north decoders, so it is sized from their area at the
# region density, and the south spine, with the rest of the copies, takes
# what is left after the 20 um gap between B and C.
set north_area 0.0
foreach inst [$block getInsts] {
    if {[string match u_core/u_decode_north* [$inst getName]]} {
        set master [$inst getMaster]
        set north_area [expr {$north_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set column_width [expr {$check_x + [$check_master getWidth] - $data_x}]
set north_band [expr {round($north_area / 3 / $column_width / $::env(REGION_DENSITY))}]
set band_gap [expr {([microns $::env(BAND_GAP)] + $row_height - 1) / $row_height * $row_height}]
set north_spine [expr {3 * $north_band + 2 * [microns $::env(BANK_STRIP_HEIGHT)] + 2 * $band_gap}]

set row_a_top [snap_up [expr {[$core yMin] + [microns $::env(SOUTH_STRIP_HEIGHT)] + $macro_height}] $row_height]
set row_a [expr {$row_a_top - $macro_height}]
set row_d [snap_down [expr {[$core yMax] - [microns $::env(NORTH_MARGIN)] - $macro_height}] $row_height]
set row_c_top [snap_down [expr {$row_d - $north_spine}] $row_height]
set row_c [expr {$row_c_top - $macro_height}]
set row_b [snap_down [expr {$row_c - [microns $::env(ROW_GAP)] - $macro_height}] $row_height]

set rows [dict create 0 [list $row_d R0] 1 [list $row_c MX] 2 [list $row_b R0] 3 [list $row_a MX]]
dict for {bank row} $rows {
    lassign $row y orientation
    foreach {part x} [list data $data_x check $check_x] {
        set inst [dict get $macros $bank $part]
        place_macro -macro_name [$inst getName] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -orientation $orientation -exact
        $inst setPlacementStatus FIRM
    }
}

utl::info FLW 922 [format "south spine %.2f um, north spine %.2f um, B to C %.2f um" \
    [expr {double($row_b - $row_a_top) / $dbu}] [expr {double($row_d - $row_c_top) / $dbu}] \
    [expr {double($row_c - $row_b - $macro_height) / $dbu}]]

source [file join [file dirname [info script]] checks.tcl]
check_macros
