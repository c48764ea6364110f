# Checks after detailed placement
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] copies.tcl]
set block [ord::get_db_block]

# Copies that legalization pushed closer than 20 um are spread further
for {set round 0} {$round < 5} {incr round} {
    set gap [single_copy_gap $block]
    utl::info FLW 949 [format "closest copies of a single-logic register: %.1f um" $gap]
    if {$gap >= 20.0} {
        break
    }
    spread_copies $block [expr {9 + 2 * $round}] 20
    detailed_placement
}
global_connect
check_macros
check_supplies -grid

if {[catch {check_placement -verbose} message]} {
    utl::error FLW 946 "placement is not legal: $message"
}
