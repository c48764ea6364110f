#!/usr/bin/env tclsh
# Pad table: rule check, pad list and bond map, RTL comparison
#
#   tclsh flow/pad_table.tcl doc              writes doc/pads.rst
#   tclsh flow/pad_table.tcl check FILE.sv    compares the pad top with the table

set root [file normalize [file join [file dirname [info script]] ..]]
set table_file [file join $root flow pads.tsv]

set supply_cells {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
set signal_cells {sg13g2_IOPadIn input sg13g2_IOPadOut16mA output}
set sides {west south east north}
set pads_per_side 19
set max_outputs_per_pair 4

proc fail {message} {
    puts stderr "pad_table: $message"
    exit 1
}

# Read table
set pads {}
set handle [open $table_file]
gets $handle header
if {$header ne "lead\tside\tinstance\tcell\tsignal"} {
    fail "unexpected header in $table_file"
}
while {[gets $handle line] >= 0} {
    if {$line eq ""} {
        continue
    }
    lassign [split $line "\t"] lead side instance cell signal
    lappend pads [dict create lead $lead side $side instance $instance cell $cell signal $signal]
}
close $handle

# Table rules
set errors {}
set expected_lead 1
foreach pad $pads {
    if {[dict get $pad lead] != $expected_lead} {
        lappend errors "lead [dict get $pad lead] out of order, expected $expected_lead"
    }
    set side_index [expr {($expected_lead - 1) / $pads_per_side}]
    if {[dict get $pad side] ne [lindex $sides $side_index]} {
        lappend errors "lead $expected_lead is on [dict get $pad side], expected [lindex $sides $side_index]"
    }
    set cell [dict get $pad cell]
    if {[dict exists $supply_cells $cell]} {
        if {[dict get $supply_cells $cell] ne [dict get $pad signal]} {
            lappend errors "[dict get $pad instance]: $cell carries [dict get $pad signal]"
        }
    } elseif {![dict exists $signal_cells $cell]} {
        lappend errors "[dict get $pad instance]: cell $cell is not allowed"
    }
    incr expected_lead
}
if {[llength $pads] != 4 * $pads_per_side} {
    lappend errors "[llength $pads] pads, expected [expr {4 * $pads_per_side}]"
}

set instances [lmap pad $pads {dict get $pad instance}]
if {[llength [lsort -unique $instances]] != [llength $instances]} {
    lappend errors "instance names are not unique"
}

array set supply_count {VDD 0 VSS 0 IOVDD 0 IOVSS 0}
foreach pad $pads {
    set signal [dict get $pad signal]
    if {[info exists supply_count($signal)]} {
        incr supply_count($signal)
    }
}
foreach {net count} {VDD 5 VSS 5 IOVDD 9 IOVSS 9} {
    if {$supply_count($net) != $count} {
        lappend errors "$supply_count($net) $net pads, expected $count"
    }
}

# Outputs per I/O pair. Distance runs along the ring in pad slots, a corner
# counting as two, and an output halfway between two pairs counts for both.
set ring_slots [expr {4 * ($pads_per_side + 2)}]
proc ring_position {lead} {
    global pads_per_side
    return [expr {$lead + 2 * (($lead - 1) / $pads_per_side)}]
}
proc ring_distance {a b} {
    global ring_slots
    set distance [expr {abs($a - $b)}]
    return [expr {min($distance, $ring_slots - $distance)}]
}

set pair_positions {}
foreach pad $pads {
    if {[dict get $pad signal] ni {IOVDD IOVSS}} {
        continue
    }
    regsub {^u_pad_iov(dd|ss)_} [dict get $pad instance] {} pair
    dict lappend pair_positions $pair [ring_position [dict get $pad lead]]
}
set pair_centres {}
dict for {pair positions} $pair_positions {
    if {[llength $positions] != 2} {
        lappend errors "I/O pair $pair has [llength $positions] pads"
        continue
    }
    lassign $positions first second
    if {abs($first - $second) > 1} {
        lappend errors "I/O pair $pair is split"
    }
    dict set pair_centres $pair [expr {($first + $second) / 2.0}]
}

set served {}
dict for {pair centre} $pair_centres {
    dict set served $pair {}
}
foreach pad $pads {
    if {[dict get $pad cell] ne "sg13g2_IOPadOut16mA"} {
        continue
    }
    set position [ring_position [dict get $pad lead]]
    set nearest {}
    set best $ring_slots
    dict for {pair centre} $pair_centres {
        set distance [ring_distance $position $centre]
        if {$distance < $best} {
            set best $distance
            set nearest [list $pair]
        } elseif {$distance == $best} {
            lappend nearest $pair
        }
    }
    foreach pair $nearest {
        dict lappend served $pair [dict get $pad signal]
    }
}
dict for {pair signals} $served {
    if {[llength $signals] > $max_outputs_per_pair} {
        lappend errors "I/O pair $pair serves [llength $signals] outputs: $signals"
    }
}

if {[llength $errors] > 0} {
    fail "[join $errors "\n  "]"
}

# Interface ports of the pad top, one entry per bit
proc expand_port {signal} {
    if {[regexp {^(\w+)\[(\d+)\]$} $signal -> name bit]} {
        return [list $name $bit]
    }
    return [list $signal {}]
}

proc check_rtl {rtl_file} {
    global pads signal_cells
    set handle [open $rtl_file]
    set text [read $handle]
    close $handle

    # Ports of module delgany, from its header
    if {![regexp {module\s+delgany\s*(#\s*\(.*?\))?\s*\((.*?)\);} $text -> parameters port_text]} {
        fail "$rtl_file: no module delgany"
    }
    set rtl_ports {}
    foreach line [split $port_text "\n"] {
        if {[regexp {^\s*(input|output|inout)\s+(?:wire|logic)?\s*(\[(\d+):(\d+)\])?\s*(\w+)} $line -> direction range high low name]} {
            if {$range eq ""} {
                dict set rtl_ports $name $direction
            } else {
                for {set bit $low} {$bit <= $high} {incr bit} {
                    dict set rtl_ports "$name\[$bit\]" $direction
                }
            }
        }
    }

    # Pad instances
    set rtl_pads {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(?:\(\*\s*keep\s*\*\)\s*)?(sg13g2_IOPad\w+)\s+(\w+)\s*\((.*)\);} $line -> cell instance connections]} {
            set signal {}
            regexp {\.pad\(\s*([\w\[\]]+)\s*\)} $connections -> signal
            dict set rtl_pads $instance [list $cell $signal]
        }
    }

    set errors {}
    set table_instances {}
    foreach pad $pads {
        set instance [dict get $pad instance]
        set cell [dict get $pad cell]
        set signal [dict get $pad signal]
        lappend table_instances $instance
        if {![dict exists $rtl_pads $instance]} {
            lappend errors "$instance ($cell) is missing from the RTL"
            continue
        }
        lassign [dict get $rtl_pads $instance] rtl_cell rtl_signal
        if {$rtl_cell ne $cell} {
            lappend errors "$instance is $rtl_cell in the RTL and $cell in the table"
        }
        if {[dict exists $signal_cells $cell]} {
            if {$rtl_signal ne $signal} {
                lappend errors "$instance connects '$rtl_signal' in the RTL and $signal in the table"
            }
            set direction [dict get $signal_cells $cell]
            if {![dict exists $rtl_ports $signal]} {
                lappend errors "port $signal of the table is not a port of delgany"
            } elseif {[dict get $rtl_ports $signal] ne $direction} {
                lappend errors "port $signal is [dict get $rtl_ports $signal] in the RTL and $direction in the table"
            }
        } elseif {[string first "(* keep *)" [lindex [regexp -inline "\[^\n\]*$instance\[^\n\]*" $text] 0]] < 0} {
            lappend errors "supply pad $instance has no keep attribute"
        }
    }
    dict for {instance value} $rtl_pads {
        if {$instance ni $table_instances} {
            lappend errors "$instance ([lindex $value 0]) is in the RTL but not in the table"
        }
    }
    set table_signals [lmap pad $pads {dict get $pad signal}]
    dict for {port direction} $rtl_ports {
        if {$port ni $table_signals} {
            lappend errors "port $port has no pad in the table"
        }
    }
    if {[llength $errors] > 0} {
        fail "$rtl_file does not match the table:\n  [join $errors "\n  "]"
    }
    puts "pad_table: $rtl_file matches [llength $pads] pads"
}

proc write_doc {doc_file} {
    global pads served pair_centres signal_cells
    set lines {}
    lappend lines ".. Generated by flow/pad_table.tcl from flow/pads.tsv. Edit the table, not this file."
    lappend lines ""
    lappend lines "Delgany-MC pads and bond map"
    lappend lines "============================"
    lappend lines ""
    lappend lines "The chip has 76 pads, 19 on each side, bonded one to one to the leads of a"
    lappend lines "76-lead ceramic quad flat pack. Lead 1 is the north end of the west side,"
    lappend lines "and the leads count counterclockwise seen from above, so that leads 1 to 19"
    lappend lines "are the west side from north to south, 20 to 38 the south side from west to"
    lappend lines "east, 39 to 57 the east side from south to north and 58 to 76 the north side"
    lappend lines "from east to west."
    lappend lines ""
    lappend lines "Every input uses sg13g2_IOPadIn and every output sg13g2_IOPadOut16mA. The"
    lappend lines "core supply (VDD, VSS) comes in on five pairs and the pad supply (IOVDD,"
    lappend lines "IOVSS) on nine. Each output is counted against its nearest I/O pair along the"
    lappend lines "ring, and no pair serves more than four."
    lappend lines ""
    lappend lines "Bond map"
    lappend lines "--------"
    lappend lines ""
    lappend lines ".. list-table::"
    lappend lines "   :header-rows: 1"
    lappend lines ""
    lappend lines "   * - lead"
    lappend lines "     - side"
    lappend lines "     - signal"
    lappend lines "     - direction"
    lappend lines "     - pad instance"
    lappend lines "     - cell"
    foreach pad $pads {
        set cell [dict get $pad cell]
        if {[dict exists $signal_cells $cell]} {
            set direction [dict get $signal_cells $cell]
        } else {
            set direction supply
        }
        lappend lines "   * - [dict get $pad lead]"
        lappend lines "     - [dict get $pad side]"
        lappend lines "     - ``[dict get $pad signal]``"
        lappend lines "     - $direction"
        lappend lines "     - ``[dict get $pad instance]``"
        lappend lines "     - $cell"
    }
    lappend lines ""
    lappend lines "I/O supply pairs"
    lappend lines "----------------"
    lappend lines ""
    lappend lines ".. list-table::"
    lappend lines "   :header-rows: 1"
    lappend lines ""
    lappend lines "   * - pair"
    lappend lines "     - leads"
    lappend lines "     - outputs served"
    foreach pair [lsort [dict keys $pair_centres]] {
        set leads {}
        foreach pad $pads {
            if {[regexp "^u_pad_iov(dd|ss)_$pair\$" [dict get $pad instance]]} {
                lappend leads [dict get $pad lead]
            }
        }
        set signals [dict get $served $pair]
        if {[llength $signals] == 0} {
            set listed "none"
        } else {
            set listed [join [lmap signal $signals {string cat "``" $signal "``"}] ", "]
        }
        lappend lines "   * - $pair"
        lappend lines "     - [join $leads ", "]"
        lappend lines "     - $listed"
    }
    set handle [open $doc_file w]
    puts $handle [join $lines "\n"]
    close $handle
    puts "pad_table: wrote $doc_file"
}

switch -- [lindex $argv 0] {
    doc {
        write_doc [file join $root doc pads.rst]
    }
    check {
        if {[llength $argv] != 2} {
            fail "usage: pad_table.tcl check FILE.sv"
        }
        check_rtl [lindex $argv 1]
    }
    default {
        fail "usage: pad_table.tcl doc | check FILE.sv"
    }
}
