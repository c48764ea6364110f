# Clock nets after the tree: buffers behind the bank clock gates and at far
# sinks
#
# The tree builder leaves two kinds of clock net that break sign-off's clock
# slew limit (150 ps at typ):
# - each bank's gate (sg13g2_slgcp_1, the kit's only gating cell with a test
#   enable) drives both of its SRAMs' clock pins, 550 um apart, unbuffered:
#   1.2 to 1.6 ns of slew at the slow corner on run 16;
# - where a gated branch has sinks spread over the die, as the receive FIFO's
#   entry clocks do, a leaf buffer reaches sinks up to 800 um away: up to
#   574 ps at typ on run 16.
# The procs work on STA objects and take locations from the database.

proc clock_pin_location {pin} {
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL" || $term eq ""} {
        utl::error FLW 957 "no instance pin in the database for [get_full_name $pin]"
    }
    set box [$term getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc is_antenna_diode {pin} {
    return [string match "sg13g2_antenna*" [get_property [get_cells -of_objects $pin] ref_name]]
}

# A strong buffer right behind each bank clock gate, which then drives one
# short wire into the buffer's input only.
proc buffer_macro_clocks {gate_names cell} {
    foreach gate_name $gate_names {
        set output [get_pins $gate_name/GCLK]
        set net [get_nets -of_objects $output]
        lassign [clock_pin_location $output] x y
        regexp {u_bank([0-3])} $gate_name -> bank
        insert_buffer -buffer_cell $cell -net $net -location [list [expr {$x + 4.0}] $y] \
            -buffer_name macro_clkbuf_$bank -net_name macro_clk_buffered_$bank
    }
    utl::info FLW 955 "[llength $gate_names] bank clock gates buffered with $cell"
}

# Register and macro clock pins further than max_um from their driver get a
# buffer of their own, shared by the sinks within radius_um of the furthest
# one (at most eight, the kit's fanout limit; antenna diodes go with the
# sinks beside them).
proc split_far_clock_sinks {max_um radius_um cell prefix} {
    set nets [dict create]
    set sinks [dict create]
    foreach pin [all_registers -clock_pins] {
        set net [get_nets -of_objects $pin]
        dict set nets [get_full_name $net] $net
        dict set sinks [get_full_name $pin] 1
    }
    set added 0
    set split_nets 0
    dict for {name net} $nets {
        set driver [get_pins -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1 || [llength [get_ports -quiet -of_objects $net]]} {
            continue
        }
        lassign [clock_pin_location $driver] dx dy
        set far {}
        foreach load [get_pins -of_objects $net -filter "direction==input"] {
            # Tree buffers keep their place: a buffer in front of one would
            # delay its whole branch.
            if {![dict exists $sinks [get_full_name $load]] && ![is_antenna_diode $load]} {
                continue
            }
            lassign [clock_pin_location $load] x y
            set distance [expr {abs($x - $dx) + abs($y - $dy)}]
            lappend far [list $load $x $y $distance [is_antenna_diode $load]]
        }
        set far [lsort -real -decreasing -index 3 $far]
        set groups {}
        while {[llength $far]} {
            set seed [lindex $far 0]
            lassign $seed - sx sy distance diode
            if {$distance <= $max_um} {
                break
            }
            if {$diode} {
                # a diode alone stays where it is
                set far [lrange $far 1 end]
                continue
            }
            set group {}
            set rest {}
            set fanout 0
            foreach load $far {
                lassign $load pin x y - diode
                if {abs($x - $sx) + abs($y - $sy) <= $radius_um && ($diode || $fanout < 8)} {
                    lappend group $load
                    if {!$diode} {
                        incr fanout
                    }
                } else {
                    lappend rest $load
                }
            }
            lappend groups $group
            set far $rest
        }
        foreach group $groups {
            set pins {}
            set sum_x 0.0
            set sum_y 0.0
            foreach load $group {
                lassign $load pin x y
                lappend pins $pin
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set n [llength $group]
            insert_buffer -buffer_cell $cell -load_pins $pins \
                -location [list [expr {$sum_x / $n}] [expr {$sum_y / $n}]] \
                -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
            incr added
        }
        if {[llength $groups]} {
            incr split_nets
        }
    }
    utl::info FLW 956 "$added buffers for clock sinks over $max_um um from their driver, on $split_nets nets"
}

# Register clock pins (not the SRAMs', whose lead is set by their gates)
# whose slew, on the current estimate, is over limit_ns get a buffer of
# their own, shared by the register clock pins of the same
# net within radius_um of them (at most eight). Sign-off's clock slew limit
# is 150 ps at the typical corner, about 0.2 ns at slow; the tree builder and
# repair_clock_nets keep only the kit's 0.75 ns.
proc split_slow_clock_sinks {limit_ns radius_um cell prefix} {
    set sinks [dict create]
    set seeds [dict create]
    foreach pin [all_registers -clock_pins] {
        set net [get_nets -of_objects $pin]
        set name [get_full_name $net]
        dict set nets $name $net
        dict lappend sinks $name $pin
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $limit_ns && ![is_antenna_diode $pin]
                && ![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            dict lappend seeds $name $pin
        }
    }
    set added 0
    dict for {name seed_pins} $seeds {
        set free [dict get $sinks $name]
        foreach seed $seed_pins {
            if {[lsearch -exact $free $seed] < 0} {
                continue
            }
            lassign [clock_pin_location $seed] sx sy
            set group {}
            set rest {}
            foreach pin $free {
                lassign [clock_pin_location $pin] x y
                if {[llength $group] < 8 && abs($x - $sx) + abs($y - $sy) <= $radius_um} {
                    lappend group [list $pin $x $y]
                } else {
                    lappend rest $pin
                }
            }
            set free $rest
            set pins {}
            set sum_x 0.0
            set sum_y 0.0
            foreach load $group {
                lassign $load pin x y
                lappend pins $pin
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set n [llength $group]
            insert_buffer -buffer_cell $cell -load_pins $pins \
                -location [list [expr {$sum_x / $n}] [expr {$sum_y / $n}]] \
                -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
            incr added
        }
    }
    utl::info FLW 917 "$added buffers for register clock pins over $limit_ns ns of slew, on [dict size $seeds] nets"
}
