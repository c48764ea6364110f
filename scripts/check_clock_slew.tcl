# Clock slew on the routed chip, in one mode at one corner
#
#   CHECK_MODE=func CHECK_CORNER=slow_1p08V_125C openroad -no_init -exit scripts/check_clock_slew.tcl
#
# Reads the slew at every pin of the clock networks, with the clocks
# propagated through the built tree, on sign-off's extraction of the corner
# (SIGNOFF_OUT/parasitics). CHECK_ODB is the routed database. The limits
# are below; CHECK_LIMIT_NS replaces the register pins' one.

set root [file normalize [file join [file dirname [info script]] ..]]
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : [file join $root build/flow/results/ihp-sg13g2/delgany/eco/6_final.odb]}]
set signoff_out [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : [file join $root build/signoff/delgany]}]
set faults 0

proc fault {message} {
    global faults
    incr faults
    puts "FAIL $message"
}

if {![info exists ::env(CHECK_MODE)] || $::env(CHECK_MODE) ni {func bist shift}} {
    puts "FAIL CHECK_MODE must be func, bist or shift"
    exit 1
}
if {![info exists ::env(CHECK_CORNER)]} {
    puts "FAIL CHECK_CORNER is not set"
    exit 1
}
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set sdc_file [file join $root constraints $mode.sdc]
set spef_file [file join $signoff_out parasitics $corner.spef]
foreach file [list $odb_file $sdc_file $spef_file] {
    if {![file readable $file] || [file size $file] == 0} {
        puts "FAIL $file is missing or empty"
        exit 1
    }
}

# The corner's libraries and the database, with the tree's names as the
# extraction writes them (scripts/view_inputs.tcl)
set ::env(VIEW_CORNER) $corner
set ::env(VIEW_ODB) $odb_file
source [file join $root scripts/view_inputs.tcl]

view_read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Every pin in a clock network, drivers and loads, in three kinds: the clock
# pins of flip-flops and latches (the sinks that sign-off's clocks item
# judges), the macros' clock pins, and the tree's own pins (buffers,
# inverters, clock gates, muxes, antenna diodes). A pin that no clock
# reaches in this mode has no slew and is not counted.
#
# Limits: register clock pins 150 ps at typ and fast, sign-off's figure,
# and 200 ps at slow, the figure that the tree is built to there
# (flow/clock_tree.tcl); macro clock pins the 476 ps of the macros'
# Liberty (A_CLK, A_BIST_CLK). The tree's own pins are reported; their
# Liberty limits are sign-off's electrical item.
set register_limit [expr {$corner eq "slow_1p08V_125C" ? 0.200 : 0.150}]
if {[info exists ::env(CHECK_LIMIT_NS)]} {
    set register_limit $::env(CHECK_LIMIT_NS)
}
set limits [dict create register $register_limit macro 0.476]
set registers [dict create]
foreach pin [all_registers -clock_pins] {
    dict set registers [get_full_name $pin] 1
}
set count [dict create register 0 macro 0 tree 0]
set worst [dict create register {0.0 ""} macro {0.0 ""} tree {0.0 ""}]
set over [dict create register {} macro {}]
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
        continue
    }
    set cell [get_cells -of_objects $pin]
    set master [[sta::sta_to_db_inst $cell] getMaster]
    # The pads' own pins face the board, whose slew the SDC sets
    if {[$master isPad] || [$master getName] eq "bondpad_70x70"} {
        continue
    }
    set slew ""
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {[string is double -strict $value] && abs($value) < 1e9 && ($slew eq "" || $value > $slew)} {
            set slew $value
        }
    }
    if {$slew eq ""} {
        continue
    }
    set name [get_full_name $pin]
    if {[string match RM_IHPSG13_* [$master getName]] && [get_property $pin direction] eq "input"} {
        set kind macro
    } elseif {[dict exists $registers $name]} {
        set kind register
    } else {
        set kind tree
    }
    dict incr count $kind
    if {$slew > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slew $name]
    }
    if {$kind ne "tree" && $slew > [dict get $limits $kind]} {
        dict lappend over $kind [list $name $slew]
    }
}

set listed [expr {[info exists ::env(CHECK_LIST)] ? $::env(CHECK_LIST) : 5}]
foreach kind {register macro tree} {
    lassign [dict get $worst $kind] slew name
    puts [format "FIGURE clock_slew_%s_%s_%s_ps %.1f" $kind $mode $corner [expr {$slew * 1000}]]
    puts [format "     %-8s %5d pins, worst %6.1f ps at %s" $kind [dict get $count $kind] [expr {$slew * 1000}] $name]
}
if {[dict get $count register] < 6000 || [dict get $count macro] < 8} {
    fault "[dict get $count register] register and [dict get $count macro] macro clock pins with a slew in $mode at $corner"
}
foreach kind {register macro} {
    set pins [lsort -real -decreasing -index 1 [dict get $over $kind]]
    if {[llength $pins] == 0} {
        continue
    }
    foreach item [lrange $pins 0 [expr {$listed - 1}]] {
        puts [format "     over: %s %.1f ps" [lindex $item 0] [expr {[lindex $item 1] * 1000}]]
    }
    lassign [lindex $pins 0] name slew
    fault [format "%d %s clock pins over %.0f ps in %s at %s, worst %.1f ps at %s" \
        [llength $pins] $kind [expr {[dict get $limits $kind] * 1000}] $mode $corner [expr {$slew * 1000}] $name]
}

if {$faults > 0} {
    puts "check_clock_slew $mode $corner: FAIL, $faults faults"
    exit 1
}
puts "check_clock_slew $mode $corner: PASS"
