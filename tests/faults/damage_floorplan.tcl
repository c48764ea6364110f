# Deliberately wrong placement: a mirrored data macro and a flop in the blocked square
read_db $::env(GOOD_ODB)

set block [ord::get_db_block]
set macro [$block findInst u_core/u_bank2/u_data]
$macro setPlacementStatus PLACED
$macro setOrient MX
$macro setPlacementStatus FIRM

set inst ""
foreach candidate [$block getInsts] {
    if {[string match "u_core/u_copy0/*" [$candidate getName]] && [string match "sg13g2_sdfrbpq*" [[$candidate getMaster] getName]]} {
        set inst $candidate
        break
    }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
$inst setLocation [expr {2000 * $dbu}] [expr {2000 * $dbu}]

write_db $::env(BAD_ODB)
