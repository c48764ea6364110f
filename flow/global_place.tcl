# Blocked square during global placement
#
# The global placer charges a hard placement blockage to every region as
# fixed area, wherever the blockage lies, and then diverges. The blocked
# square has no rows, so it stays empty without the blockage, which is lifted
# here and put back by the check after placement.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        set ::blocked_square [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBlockage_destroy $blockage
    }
}

# Timing-driven placement weighs nets with the wire estimate of the repairs.
# GPL_WIRE_RC = kit keeps the kit's wire values for this stage alone (the
# repairs after it still read the scaled ones), for a variant that tests
# whether the scaled estimate lengthens placement.
if {[info exists ::env(GPL_WIRE_RC)] && $::env(GPL_WIRE_RC) eq "kit"} {
    utl::info FLW 967 "global placement on the kit's wire values"
} else {
    source [file join [file dirname [info script]] wire_rc.tcl]
}
