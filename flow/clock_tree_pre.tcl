# Macro clock gates off the tree
#
# The tree builder would clock the bank gates, and so the SRAMs, at the
# register leaves or later. Their CLK pins are taken off the clock net here
# and hung on an early branch once the tree exists (clock_tree.tcl).
set block [ord::get_db_block]
set ::macro_clock_gates {}
foreach inst [$block getInsts] {
    if {![regexp {^u_core/u_bank[0-3]/u_clock_gate/u_cell$} [$inst getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set ::macro_clock_root [[$clock_pin getNet] getName]
    $clock_pin disconnect
    lappend ::macro_clock_gates [$inst getName]
}
if {[llength $::macro_clock_gates] != 4} {
    utl::error FLW 970 "found [llength $::macro_clock_gates] bank clock gates, not 4"
}
utl::info FLW 971 "bank clock gates taken off $::macro_clock_root until the tree is built"

source [file join [file dirname [info script]] sram_diodes.tcl]
place_sram_diodes
global_connect

# The tree's buffers join their region before the legalization that the
# flow runs right after the tree builder: without a group, the legalizer
# pushes them out of the exclusive regions, and on run 28 it left 284 tree
# buffers over 50 um outside their sinks' box, rx_fifo's entry clock
# buffers up to 140 um beyond its region's edge.
source [file join [file dirname [info script]] checks.tcl]
if {[info commands ::flow_detailed_placement] eq ""} {
    rename ::detailed_placement ::flow_detailed_placement
    proc ::detailed_placement {args} {
        clear_blocked_square
        join_regions
        ::flow_detailed_placement {*}$args
    }
}
