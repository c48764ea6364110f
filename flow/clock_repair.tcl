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

source [file join [file dirname [info script]] spots.tcl]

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

# Clock buffers carried away from their sinks
#
# The tree builder puts a buffer amid its sinks, which over the bank column
# can be inside a macro, and the legalizer then takes it to the nearest free
# row, which may lie across the macro. On run 28 copy 2's queue register
# state_q[95] and four leaf buffers in the south queue bands hung on
# clkbuf_8_96_0, which stood above bank 1, 484 um away, and sign-off read
# 547 ps of clock slew at typ on its pins; 284 tree buffers stood over 50 um
# outside their sinks' box.
#
# A buffer's detour is the wire it adds between its driver and its sinks'
# box: the distance from the driver to the buffer and from the buffer to the
# box, less the distance from the driver to the box. Run 29's tree, after a
# single pass that measured each buffer against its sinks alone, still
# crossed bank 1 and bank 2 four times between clkbuf_4_6_1 and the leaf of
# u_csr's control register (clkbuf_7_49_0 stood 582 um above its sinks,
# beside its parent's parent), which made that leaf 1.4 ns later than the
# capturing one and left setup at -0.026 ns. So a buffer whose detour is
# over twice limit_um goes to the free spot nearest the point of its sinks'
# box closest to its driver, or, with a single sink (a repeater), halfway
# there from the driver. Passes repeat until no buffer moves, since a move
# changes its parent's sinks and its children's driver.
proc clock_pin_centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_box_distance {x y x0 y0 x1 y1} {
    return [expr {max(0, max($x0 - $x, $x - $x1)) + max(0, max($y0 - $y, $y - $y1))}]
}

proc clock_buffer_detour {inst} {
    set output [$inst findITerm X]
    set input [$inst findITerm A]
    if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
        return {}
    }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [clock_pin_centre $iterm]
        }
    }
    if {$driver eq ""} {
        foreach bterm [[$input getNet] getBTerms] {
            set driver [clock_pin_centre $bterm]
        }
    }
    if {$driver eq ""} {
        return {}
    }
    set sinks 0
    set x0 ""
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm getInst] eq $inst} {
            continue
        }
        lassign [clock_pin_centre $iterm] x y
        if {$x0 eq ""} {
            lassign [list $x $y $x $y] x0 y0 x1 y1
        }
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
        incr sinks
    }
    if {!$sinks} {
        return {}
    }
    lassign $driver dx dy
    lassign [clock_pin_centre $inst] bx by
    set to_driver [expr {abs($bx - $dx) + abs($by - $dy)}]
    set detour [expr {$to_driver + [clock_box_distance $bx $by $x0 $y0 $x1 $y1] - [clock_box_distance $dx $dy $x0 $y0 $x1 $y1]}]
    set ex [expr {min(max($dx, $x0), $x1)}]
    set ey [expr {min(max($dy, $y0), $y1)}]
    if {$sinks == 1} {
        set ex [expr {($ex + $dx) / 2}]
        set ey [expr {($ey + $dy) / 2}]
    }
    return [list $detour $ex $ey]
}

proc return_clock_buffers {limit_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    spot_grid $block
    set limit [expr {2 * $limit_um * $dbu}]
    set buffers {}
    foreach inst [$block getInsts] {
        if {[string match clkbuf_* [$inst getName]]} {
            lappend buffers $inst
        }
    }
    set first_far -1
    set first_worst 0.0
    set moved 0
    set failed 0
    for {set pass 0} {$pass < 8} {incr pass} {
        set far 0
        set worst 0.0
        set moved_now 0
        set failed_now 0
        foreach inst $buffers {
            set measure [clock_buffer_detour $inst]
            if {$measure eq ""} {
                continue
            }
            lassign $measure detour ex ey
            if {$detour <= $limit} {
                continue
            }
            incr far
            set worst [expr {max($worst, double($detour) / $dbu)}]
            lassign [clock_pin_centre $inst] bx by
            if {abs($bx - $ex) + abs($by - $ey) < 20 * $dbu} {
                continue
            }
            set box [$inst getBBox]
            set cx [expr {round($ex - [$box getDX] / 2.0)}]
            set cy [expr {round($ey - [$box getDY] / 2.0)}]
            if {[move_to_spot $block $inst $cx $cy 20 400] < 0} {
                incr failed_now
            } else {
                incr moved_now
            }
        }
        if {$first_far < 0} {
            set first_far $far
            set first_worst $worst
        }
        incr moved $moved_now
        set failed $failed_now
        if {!$moved_now} {
            break
        }
    }
    set left 0
    set left_worst 0.0
    foreach inst $buffers {
        set measure [clock_buffer_detour $inst]
        if {$measure ne "" && [lindex $measure 0] > $limit} {
            incr left
            set left_worst [expr {max($left_worst, double([lindex $measure 0]) / $dbu)}]
        }
    }
    utl::info FLW 916 [format "%d tree buffers with a detour over %.0f um (up to %.0f um); %d moves in %d passes, %d without a free spot; %d left over it (up to %.0f um)" \
        $first_far [expr {2 * $limit_um}] $first_worst $moved [expr {$pass + 1}] $failed $left $left_worst]
}
