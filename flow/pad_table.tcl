#!/usr/bin/env tclsh
# Pad table: rule check, pad list and bond map, RTL comparison
#
#   tclsh flow/pad_table.tcl doc [DIR]        writes pads.rst and pads.csv to DIR (default doc/)
#   tclsh flow/pad_table.tcl check FILE.sv    compares the pad top with the table
#
# doc reads the outline from flow/config.mk and the pad ring's sizes from the
# platform under FLOW_HOME.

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

# I/O supply pair of every pad: its own for an I/O supply pad, else the
# nearest along the ring, both where two are equally near
proc pad_pairs {} {
    global pads pair_centres ring_slots
    set result {}
    foreach pad $pads {
        set instance [dict get $pad instance]
        if {[regexp {^u_pad_iov(?:dd|ss)_(\w+)$} $instance -> pair]} {
            dict set result $instance [list $pair]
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
        dict set result $instance [lsort $nearest]
    }
    return $result
}

proc read_setting {file name} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp -line "^\\s*(?:export\\s+)?$name\\s*\[?:\]*=\\s*(\\S+)" $text -> value]} {
        fail "no $name in $file"
    }
    return $value
}

proc nm {microns} {
    return [expr {round(1000.0 * $microns)}]
}

# Bond-pad centres in nm, as flow/pad_ring.tcl places the ring. place_pads
# spreads each side's pads with equal gaps, rounded down to the 1 um I/O
# site, from the corner cell on, and the far rows start on that site grid
# too. Each bond pad sits outside its pad, shifted along it by the offset
# that pad_ring.tcl gives place_bondpad.
proc bond_centres {} {
    global pads root pads_per_side
    if {![info exists ::env(FLOW_HOME)]} {
        fail "FLOW_HOME is not set, and the pad ring's sizes come from its platform"
    }
    set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
    set design_config [file join $root flow config.mk]
    set kit_config [file join $platform config.mk]
    set core_side [read_setting $design_config CORE_SIDE]
    set core_offset [read_setting $design_config CORE_OFFSET]
    set io_length [nm [read_setting $kit_config IO_LENGTH]]
    set bondpad [nm [read_setting $kit_config IO_BONDPAD_SIZE]]
    set sealring_offset [nm [read_setting $kit_config IO_SEALRING_OFFSET]]
    set bond_shift [nm 5.0]
    set site [nm 1.0]

    # Pad widths from the kit's LEF
    set widths {}
    set handle [open [file join $platform lef sg13g2_io.lef]]
    set macro {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
            continue
        }
        if {$macro ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
            dict set widths $macro [nm $width]
            set macro {}
        }
    }
    close $handle

    set die [expr {2 * [nm $core_offset] + [nm $core_side]}]
    set io_offset [expr {$bondpad + $sealring_offset}]
    set row_start [expr {$io_offset + $io_length}]
    set row_end [expr {(($die - $io_offset - $io_length) / $site) * $site}]
    set near_edge [expr {$io_offset - $bondpad / 2}]
    set far_edge [expr {$row_end + $io_length + $bondpad / 2}]

    set centres {}
    foreach side {west south east north} {
        set side_pads [lmap pad $pads {
            if {[dict get $pad side] ne $side} continue
            set pad
        }]
        if {$side in {west north}} {
            set side_pads [lreverse $side_pads]
        }
        set total 0
        foreach pad $side_pads {
            set cell [dict get $pad cell]
            if {![dict exists $widths $cell]} {
                fail "$cell is not in the kit's I/O LEF"
            }
            if {2 * $bond_shift + $bondpad != [dict get $widths $cell]} {
                fail "the bond pad is not centred on $cell"
            }
            incr total [dict get $widths $cell]
        }
        set gap [expr {(($row_end - $row_start - $total) / ([llength $side_pads] + 1) / $site) * $site}]
        set origin [expr {$row_start + $gap}]
        foreach pad $side_pads {
            set width [dict get $widths [dict get $pad cell]]
            set along [expr {$origin + $width / 2}]
            switch $side {
                west { set centre [list $near_edge $along] }
                south { set centre [list $along $near_edge] }
                east { set centre [list $far_edge $along] }
                north { set centre [list $along $far_edge] }
            }
            dict set centres [dict get $pad instance] $centre
            incr origin [expr {$width + $gap}]
        }
    }
    return [list $centres [dict create die $die pitch [expr {[dict get $widths sg13g2_IOPadIn] + $gap}] \
        near $near_edge far $far_edge bondpad $bondpad]]
}

proc microns {nm} {
    return [format %.2f [expr {$nm / 1000.0}]]
}

proc short {nm} {
    return [string trimright [string trimright [microns $nm] 0] .]
}

proc pad_direction {cell} {
    global signal_cells
    if {[dict exists $signal_cells $cell]} {
        return [dict get $signal_cells $cell]
    }
    return supply
}

proc side_order {lead} {
    global pads_per_side
    return [expr {($lead - 1) % $pads_per_side + 1}]
}

proc write_csv {csv_file centres pairs} {
    global pads
    set lines {}
    lappend lines "# Generated by flow/pad_table.tcl from flow/pads.tsv and the pad ring's geometry. Edit the table, not this file."
    lappend lines "pad,side,order,instance,cell,signal,direction,io_pair,bond_x_um,bond_y_um,lead"
    foreach pad $pads {
        set instance [dict get $pad instance]
        set cell [dict get $pad cell]
        lassign [dict get $centres $instance] x y
        lappend lines [join [list [dict get $pad lead] [dict get $pad side] [side_order [dict get $pad lead]] \
            $instance $cell [dict get $pad signal] [pad_direction $cell] [join [dict get $pairs $instance] /] \
            [microns $x] [microns $y] [dict get $pad lead]] ,]
    }
    set handle [open $csv_file w]
    puts $handle [join $lines "\n"]
    close $handle
    puts "pad_table: wrote $csv_file"
}

proc write_doc {doc_file centres pairs geometry} {
    global pads served pair_centres
    set lines {}
    lappend lines ".. Generated by flow/pad_table.tcl from flow/pads.tsv and the pad ring's geometry. Edit the table, not this file."
    lappend lines ""
    lappend lines "Delgany-MC pads and bond map"
    lappend lines "============================"
    lappend lines ""
    lappend lines "The chip has 76 pads, 19 on each side, bonded one to one to the leads of a"
    lappend lines "76-lead ceramic quad flat pack, so pad n bonds to lead n. Lead 1 is the north"
    lappend lines "end of the west side, and the leads count counterclockwise seen from above,"
    lappend lines "so that leads 1 to 19 are the west side from north to south, 20 to 38 the"
    lappend lines "south side from west to east, 39 to 57 the east side from south to north and"
    lappend lines "58 to 76 the north side from east to west. The order column counts 1 to 19"
    lappend lines "along each side in the same direction."
    lappend lines ""
    lappend lines "Every input uses sg13g2_IOPadIn and every output sg13g2_IOPadOut16mA. The"
    lappend lines "core supply (VDD, VSS) comes in on five pairs and the pad supply (IOVDD,"
    lappend lines "IOVSS) on nine. Each pad is listed with the I/O pair nearest to it along the"
    lappend lines "ring, and no pair serves more than four outputs."
    lappend lines ""
    lappend lines "Bond pads"
    lappend lines "---------"
    lappend lines ""
    set die [dict get $geometry die]
    set near [dict get $geometry near]
    set far [dict get $geometry far]
    lappend lines "Coordinates are in um from the lower left corner of the die, which is"
    lappend lines "[short $die] um square. Each bond pad is [short [dict get $geometry bondpad]] um square on TopMetal2 and is centred"
    lappend lines "on its pad cell, just outside the cell's outer edge. The centres of the west"
    lappend lines "and south bond pads lie [short $near] um from the die edge and those of the east and"
    lappend lines "north pads at [short $far] um, [short [dict get $geometry pitch]] um apart along each side. The east and north rows"
    lappend lines "start on the 1 um grid of the pad sites, which puts their bond pads"
    lappend lines "[short [expr {$die - $near - $far}]] um nearer the die centre than a mirror image of the west and south ones."
    lappend lines ""
    lappend lines "The centres are computed from the outline and the kit's pad sizes in the same"
    lappend lines "way as flow/pad_ring.tcl places the ring, and make views compares them with"
    lappend lines "the bond pads and port pins of the routed database. The same list is in"
    lappend lines "doc/pads.csv."
    lappend lines ""
    lappend lines "Bond map"
    lappend lines "--------"
    lappend lines ""
    lappend lines ".. list-table::"
    lappend lines "   :header-rows: 1"
    lappend lines ""
    foreach heading {pad side order signal direction "pad instance" cell "I/O pair" "bond x (um)" "bond y (um)" lead} {
        lappend lines [expr {$heading eq "pad" ? "   * - $heading" : "     - $heading"}]
    }
    foreach pad $pads {
        set instance [dict get $pad instance]
        set cell [dict get $pad cell]
        lassign [dict get $centres $instance] x y
        lappend lines "   * - [dict get $pad lead]"
        lappend lines "     - [dict get $pad side]"
        lappend lines "     - [side_order [dict get $pad lead]]"
        lappend lines "     - ``[dict get $pad signal]``"
        lappend lines "     - [pad_direction $cell]"
        lappend lines "     - ``$instance``"
        lappend lines "     - $cell"
        lappend lines "     - [join [dict get $pairs $instance] ", "]"
        lappend lines "     - [microns $x]"
        lappend lines "     - [microns $y]"
        lappend lines "     - [dict get $pad lead]"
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
        set out_dir [file join $root doc]
        if {[llength $argv] == 2} {
            set out_dir [lindex $argv 1]
        } elseif {[llength $argv] > 2} {
            fail "usage: pad_table.tcl doc \[DIR\]"
        }
        lassign [bond_centres] centres geometry
        set pairs [pad_pairs]
        write_doc [file join $out_dir pads.rst] $centres $pairs $geometry
        write_csv [file join $out_dir pads.csv] $centres $pairs
    }
    check {
        if {[llength $argv] != 2} {
            fail "usage: pad_table.tcl check FILE.sv"
        }
        check_rtl [lindex $argv 1]
    }
    default {
        fail "usage: pad_table.tcl doc \[DIR\] | check FILE.sv"
    }
}
