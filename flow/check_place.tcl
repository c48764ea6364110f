# Checks after global placement
#
# The blocked square's placement blockage, lifted for the placer, is put
# back first. The placer's timing repair can drop a buffer into the square,
# where no row is, and such a cell is moved just west of it for the detailed
# placer to legalize. The repair's buffers also lack supply connections, so
# the rules from the grid step are applied again.
source [file join [file dirname [info script]] checks.tcl]
set block [ord::get_db_block]
odb::dbBlockage_create $block {*}$::blocked_square
lassign $::blocked_square square_x0 square_y0 square_x1 square_y1
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $square_x0 && [$box yMax] > $square_y0} {
        $inst setLocation [expr {$square_x0 - [$box getDX]}] [$box yMin]
        incr moved
    }
}
utl::info FLW 947 "$moved cells moved out of the blocked square"

# Scan chains
source [file join [file dirname [info script]] scan_chains.tcl]

# Copies of the single logic's voted registers, 10 rows apart, so that
# the detailed placer's swaps cannot bring them within 20 um
source [file join [file dirname [info script]] copies.tcl]
set spread [spread_copies $block 10 30]
utl::info FLW 948 "$spread registers of the single logic had their copies spread"

global_connect
check_macros
check_supplies
