# Blocked square, starting utilization and scan flops

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# Blocked square
#
# The core's north-east square, a third of its side, is kept for the next
# revision's analog blocks. Its south-west corner is snapped down to the
# site and row grid, so the square is never smaller than S/3 and the rows
# end cleanly at its edges.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_side [expr {[$core xMax] - [$core xMin]}]
set square_x [expr {[$core xMin] + (2 * $core_side / 3) / $site_width * $site_width}]
set square_y [expr {[$core yMin] + (2 * $core_side / 3) / $row_height * $row_height}]

set square [odb::dbBlockage_create $block $square_x $square_y [$core xMax] [$core yMax]]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer $square_x $square_y [$core xMax] [$core yMax]
    }
}
utl::info FLW 910 [format "blocked square from (%.2f, %.2f) to the core's north-east corner" \
    [expr {double($square_x) / $dbu}] [expr {double($square_y) / $dbu}]]

# Starting utilization
#
# Synthesized cells (ABC buffers already removed) and macros over the L,
# taken before scan replacement. It is kept in the database for the
# floorplan check.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double($core_side) * ([$core yMax] - [$core yMin]) / $dbu / $dbu}]
set square_area [expr {double([$core xMax] - $square_x) * ([$core yMax] - $square_y) / $dbu / $dbu}]
set l_area [expr {$core_area - $square_area}]
set starting_utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
odb::dbDoubleProperty_create $block starting_utilization $starting_utilization
odb::dbDoubleProperty_create $block starting_cell_area $cell_area

utl::info FLW 911 [format "cells %.0f um2, macros %.0f um2, L %.0f um2, starting utilization %.1f%%" \
    $cell_area $macro_area $l_area $starting_utilization]
set side_for_target [expr {sqrt(($cell_area + $macro_area) / ($::env(CORE_UTILIZATION_TARGET) / 100.0) * 9.0 / 8.0)}]
utl::info FLW 912 [format "core side for %s%%: %.1f um, set %.2f um" \
    $::env(CORE_UTILIZATION_TARGET) $side_for_target [expr {double($core_side) / $dbu}]]

# Constraints, checked before the scan pins appear unconnected
source [file join [file dirname [info script]] checks.tcl]
check_constraints $::env(FLOW_SDC_FILE)

# Scan flops
#
# scan_replace crashes on IHP once the power grid exists, so it runs here.
# The chains are stitched after placement.
scan_replace
