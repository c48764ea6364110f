source [file join [file dirname [info script]] checks.tcl]
clear_blocked_square

# Cells added by repair join the copy region they were put in
#
# Buffers from timing repair belong to no group, and the detailed placer
# would push every one of them out of the exclusive regions. One that global
# placement put inside a copy's band joins that copy's group instead.
set block [ord::get_db_block]
set joined 0
foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || ![[$inst getMaster] isCore]} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach boundary [$region getBoundaries] {
            if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
}
utl::info FLW 950 "$joined cells joined the copy region they were placed in"
