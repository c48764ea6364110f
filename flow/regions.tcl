# Copy regions
#
# Copy c owns band c of the south spine (u_core/u_copy<c>) and band c of the
# north spine (u_core/u_decode_north<c>). Each spine keeps a strip at both
# macro edges for the bank voters and clock gates, and the bands are
# separated by channels in which the flow's buffers can be placed. Band 0 is
# the southern band of each spine.

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc microns {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Spines from the placed macros
foreach bank {0 1 2 3} {
    set box [[$block findInst u_core/u_bank$bank/u_data] getBBox]
    set bank_bottom($bank) [$box yMin]
    set bank_top($bank) [$box yMax]
    set column_west [$box xMin]
}
set column_east [[[$block findInst u_core/u_bank0/u_check] getBBox] xMax]
set spines [dict create \
    south [list $bank_top(3) $bank_bottom(2) $column_west [$core xMax]] \
    north [list $bank_top(1) $bank_bottom(0) $column_west $column_east]]

# Bands, rounded inward to rows so that the channels only grow
set strip [microns $::env(BANK_STRIP_HEIGHT)]
set gap [microns $::env(BAND_GAP)]
dict for {spine extent} $spines {
    lassign $extent bottom top west east
    set band [expr {($top - $bottom - 2 * $strip - 2 * $gap) / 3}]
    for {set copy 0} {$copy < 3} {incr copy} {
        set low [expr {$bottom + $strip + $copy * ($band + $gap)}]
        set low [expr {($low + $row_height - 1) / $row_height * $row_height}]
        set high [expr {$bottom + $strip + $copy * ($band + $gap) + $band}]
        set high [expr {$high / $row_height * $row_height}]
        dict set bands $copy $spine [list $west $low $east $high]
    }
}

# Regions and their groups. The global placer keeps a group within the
# bounding box of its region, so each band is a region of its own:
# copy<c>_south for u_copy<c> and copy<c>_north for u_decode_north<c>.
set members {}
foreach inst [$block getInsts] {
    if {[regexp {^u_core/u_copy([0-2])/} [$inst getName] -> copy]} {
        dict lappend members "$copy south" $inst
    } elseif {[regexp {^u_core/u_decode_north([0-2])/} [$inst getName] -> copy]} {
        dict lappend members "$copy north" $inst
    }
}
for {set copy 0} {$copy < 3} {incr copy} {
    foreach spine {south north} {
        set name copy${copy}_$spine
        set region [odb::dbRegion_create $block $name]
        $region setRegionType EXCLUSIVE
        lassign [dict get $bands $copy $spine] x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        set area [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
        set group [odb::dbGroup_create $region $name]
        set cell_area 0.0
        set cells [dict get $members "$copy $spine"]
        foreach inst $cells {
            $group addInst $inst
            set master [$inst getMaster]
            set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
        utl::info FLW 930 [format "region %s: %d cells, %.0f um2 of cells in %.0f um2, %.1f%%" \
            $name [llength $cells] $cell_area $area [expr {100.0 * $cell_area / $area}]]
    }
}
