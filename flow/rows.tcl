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
