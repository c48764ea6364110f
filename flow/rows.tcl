# Rows around the macros and the blocked square

# A 5 um halo keeps cells off the macros' pin edges for pin access.
cut_rows -halo_width_x 5 -halo_width_y 5

# cut_rows leaves the rows under the blocked square, which filler placement
# would use, so they are shortened to end at its west edge.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set square [$blockage getBBox]
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [$square yMin] || [$box xMax] <= [$square xMin]} {
        continue
    }
    set site [$row getSite]
    lassign [$row getOrigin] x y
    set sites [expr {([$square xMin] - $x) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
    }
}

# Routing channels
#
# Rows B and C stand back to back, so every net between the south spine and
# the north spine passes them through the west strip, the gap between the
# data and the check macro, or the channel east of the column. In run 13 the
# placer filled the gap and the east channel with single logic and global
# route overflowed across the two rows, and in run 15 the receive FIFO
# filled the channel between the rows where those nets turn. These channels
# get no rows, so that no cell takes their tracks. The gaps of rows A and D
# go too, for the nets between the spines and the south and north strips.
proc cut_rows_in_box {block x0 y0 x1 y1} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        lassign [$row getOrigin] x y
        set name [$row getName]
        set orient [$row getOrient]
        set row_end [$box xMax]
        odb::dbRow_destroy $row
        set left_sites [expr {($x0 - $x) / $site_width}]
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_w $site $x $y $orient HORIZONTAL $left_sites $site_width
        }
        set right_x [expr {$x + (($x1 - $x + $site_width - 1) / $site_width) * $site_width}]
        set right_sites [expr {($row_end - $right_x) / $site_width}]
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_e $site $right_x $y $orient HORIZONTAL $right_sites $site_width
        }
    }
}

set bank_boxes {}
foreach bank {0 1 2 3} {
    set data_box [[$block findInst u_core/u_bank$bank/u_data] getBBox]
    set check_box [[$block findInst u_core/u_bank$bank/u_check] getBBox]
    cut_rows_in_box $block [$data_box xMax] [$data_box yMin] [$check_box xMin] [$data_box yMax]
    dict set bank_boxes $bank [list [$check_box xMax] [$data_box yMin] [$data_box yMax] [$data_box xMin]]
}
lassign [dict get $bank_boxes 2] column_east row_b_bottom row_b_top column_west
lassign [dict get $bank_boxes 1] column_east_c row_c_bottom row_c_top
cut_rows_in_box $block $column_east $row_b_bottom [$square xMin] $row_c_top
cut_rows_in_box $block $column_west $row_b_top $column_east $row_c_bottom
