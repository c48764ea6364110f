# Copy regions
#
# Every copy's voters read the state of all three copies, so the wires
# between a unit's three copies cross the bands between them. One band per
# copy across a whole spine made every state bit of a copy cross the spine,
# and global route overflowed there (run 12). The south spine therefore
# stacks one triple of bands per unit: from the south, the scheduler, the
# south decoder with the result voters, and the queue with the encoder. A
# triple's bands are 20 um apart, and the copy order alternates from triple
# to triple, so that neighbouring triples meet in bands of one copy. The
# north spine holds a single triple for the north decoders.

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc microns {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Units and their members
set units {
    south {
        scheduler {^u_core/u_copy([0-2])/(u_scheduler/|[^/]+$)}
        decoder {^u_core/u_copy([0-2])/u_(decode_south|north_result_vote|south_result_vote)/}
        queue {^u_core/u_copy([0-2])/u_(queue|encoder)/}
    }
    north {
        decoder {^u_core/u_decode_north([0-2])/}
    }
}
set members {}
set unit_area {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^u_core/(u_copy|u_decode_north)[0-2]/} $name]} {
        continue
    }
    set found 0
    dict for {spine spine_units} $units {
        dict for {unit pattern} $spine_units {
            if {!$found && [regexp $pattern $name -> copy]} {
                dict lappend members "$spine $unit $copy" $inst
                set master [$inst getMaster]
                dict incr unit_area "$spine $unit" [expr {[$master getWidth] * [$master getHeight]}]
                set found 1
            }
        }
    }
    if {!$found} {
        utl::error FLW 931 "$name belongs to no copy region"
    }
}

# Spines from the placed macros
foreach bank {0 1 2 3} {
    set box [[$block findInst u_core/u_bank$bank/u_data] getBBox]
    set bank_bottom($bank) [$box yMin]
    set bank_top($bank) [$box yMax]
    set column_west [$box xMin]
}
set column_east [[[$block findInst u_core/u_bank0/u_check] getBBox] xMax]

# rx_fifo as one group
#
# Left to the placer, rx_fifo's 5,000 cells spread over the top of the south
# spine, and in run 22 its head select (the voted read pointer into 680 mux
# inputs) missed setup by 2.5 ns and its gated entry clocks reached 900 um.
# Its cells get a region of their own at REGION_DENSITY, east of the
# rowless channel beside rows B and C (flow/rows.tcl), above the queue
# bands and below the blocked square. The copies of its voted registers
# are spread 20 um apart inside it (flow/copies.tcl).
set rx_fifo_cells {}
set rx_fifo_area 0.0
foreach inst [$block getInsts] {
    if {[string match "u_core/u_rx_fifo/*" [$inst getName]] && [[$inst getMaster] isCore]} {
        lappend rx_fifo_cells $inst
        set master [$inst getMaster]
        set rx_fifo_area [expr {$rx_fifo_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set square [$blockage getBBox]
    }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set gap_rows [expr {([microns $::env(BAND_GAP)] + $row_height - 1) / $row_height}]
set x0 [$square xMin]
set y0 [expr {($bank_bottom(2) + $row_height - 1) / $row_height * $row_height}]
set y1 [expr {([$square yMin] / $row_height - $gap_rows) * $row_height}]
set width [expr {$rx_fifo_area / $::env(REGION_DENSITY) / (double($y1 - $y0) / $dbu)}]
set x1 [expr {$x0 + round($width * $dbu) / $site_width * $site_width}]
set region [odb::dbRegion_create $block single_rx_fifo]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region single_rx_fifo]
foreach inst $rx_fifo_cells {
    $group addInst $inst
}
utl::info FLW 933 [format "region single_rx_fifo: (%.2f, %.2f) to (%.2f, %.2f) um, %d cells, %.0f um2 of cells, %.1f%%" \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
    [llength $rx_fifo_cells] $rx_fifo_area [expr {100.0 * $rx_fifo_area / (double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu)}]]

set spines [dict create \
    south [list $bank_top(3) $bank_bottom(2) $column_west [$core xMax]] \
    north [list $bank_top(1) $bank_bottom(0) $column_west $column_east]]

# Bands in whole rows. Each unit's bands get rows in proportion to the
# unit's area, and the rows left over by rounding go to the first unit.
set strip [microns $::env(BANK_STRIP_HEIGHT)]
set gap_rows [expr {([microns $::env(BAND_GAP)] + $row_height - 1) / $row_height}]
dict for {spine extent} $spines {
    lassign $extent bottom top west east
    set first_row [expr {($bottom + $strip + $row_height - 1) / $row_height}]
    set last_row [expr {($top - $strip) / $row_height}]
    set spine_units [dict keys [dict get $units $spine]]
    set band_rows [expr {$last_row - $first_row - 2 * $gap_rows * [llength $spine_units]}]
    set total_area 0
    foreach unit $spine_units {
        incr total_area [dict get $unit_area "$spine $unit"]
    }
    set rows {}
    set given 0
    foreach unit $spine_units {
        set share [expr {$band_rows * [dict get $unit_area "$spine $unit"] / $total_area / 3}]
        dict set rows $unit $share
        incr given [expr {3 * $share}]
    }
    dict set rows [lindex $spine_units 0] [expr {[dict get $rows [lindex $spine_units 0]] + ($band_rows - $given) / 3}]

    set row $first_row
    set triple 0
    foreach unit $spine_units {
        set order [expr {$triple % 2 ? {2 1 0} : {0 1 2}}]
        foreach copy $order {
            set low [expr {$row * $row_height}]
            set row [expr {$row + [dict get $rows $unit]}]
            dict set bands "$spine $unit $copy" [list $west $low $east [expr {$row * $row_height}]]
            if {$copy != [lindex $order end]} {
                set row [expr {$row + $gap_rows}]
            }
        }
        incr triple
    }
}

# Regions and their groups. The global placer keeps a group within the
# bounding box of its region, so each band is a region of one box, named
# copy<c>_<spine>_<unit>.
dict for {key box} $bands {
    lassign $key spine unit copy
    set name copy${copy}_${spine}_$unit
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set area [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
    set group [odb::dbGroup_create $region $name]
    set cell_area 0.0
    set cells [dict get $members $key]
    foreach inst $cells {
        $group addInst $inst
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    utl::info FLW 930 [format "region %s: y %.2f to %.2f um, %d cells, %.0f um2 of cells in %.0f um2, %.1f%%" \
        $name [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}] [llength $cells] $cell_area $area \
        [expr {100.0 * $cell_area / $area}]]
}
