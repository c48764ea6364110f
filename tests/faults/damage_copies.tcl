# Deliberately wrong placement: copy 1 of a voted register moved beside copy 0
source [file join [file dirname [info script]] .. .. flow copies.tcl]
read_db $::env(GOOD_ODB)

set block [ord::get_db_block]
set copies {}
foreach inst [$block getInsts] {
    if {[string match "u_core/u_copy*" [$inst getName]] && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        lassign [copy_of [$inst getName]] register copy
        dict set copies $register $copy $inst
    }
}
set register [lindex [dict keys $copies] 0]
set first [dict get $copies $register 0]
set second [dict get $copies $register 1]

# Abut the two cells on one row
set box [$first getBBox]
$second setLocation [$box xMax] [$box yMin]
$second setOrient [$first getOrient]
puts "moved [$second getName] beside [$first getName]"

write_db $::env(BAD_ODB)
