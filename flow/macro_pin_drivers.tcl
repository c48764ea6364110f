# Drivers beside the SRAM input pins near their slew limit, and repeaters
# at SRAM outputs near their capacitance limit
#
# Sourced in a session with the global route's parasitics (scaled to
# sign-off, flow/route_rc.tcl), an incremental global route open and the
# detailed placer set up. On run 27 sign-off found 9 SRAM input pins over
# their slew limit of 0.595 ns at the slow corner (bank 3's A_DIN[50]
# 0.68 ns, bank 1's A_REN 0.67 ns) after the flow's slew repair with a 20%
# margin, which leaves the macros' pins alone: their drivers stand 150 to
# 500 um away, and the wire runs round the macro to its pin row. On run
# 28's global route 55 input pins read over 0.45 ns at slow and 6 over the
# limit. Every net with an input pin over macro_pin_slew gets, for each
# macro that it reaches, a buffer just outside that macro's edge at its
# pins, which drives those pins and their antenna diodes. The long wire then
# ends at a standard cell, whose limit the flow's repairs keep. Clock pins
# are the tree's.
#
# The estimate read some of these pins low: on run 28 bank 3's A_DIN[20]
# read 0.33 ns on the global route and 0.70 ns at sign-off, its driver (a
# buf_2 from placement) 420 um away along the pin row and its diode 124 um
# the other way. So a pin whose driver stands over macro_pin_reach from it
# gets a driver too, whatever its estimate: 168 pins on run 28's final
# database. Each new driver goes to the free spot nearest its place
# (flow/spots.tcl), since the rows off the pin edges are full in places
# and the legalizer carried cells there up to 100 um along them.
set macro_pin_slew 0.45
set macro_pin_reach 350.0
set ::macro_pin_cell sg13g2_buf_4
source [file join [file dirname [info script]] spots.tcl]


# A buffer at x y (database units) in front of the given loads (database
# pins) of an STA net
proc drive_loads {net loads x y name} {
    set pins {}
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        if {[lsearch -exact $loads [sta::sta_to_db_pin $pin]] >= 0} {
            lappend pins $pin
        }
    }
    if {[llength $pins] != [llength $loads]} {
        utl::error FLW 918 "[llength $pins] of [llength $loads] loads found on [get_full_name $net]"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $::macro_pin_cell -load_pins $pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name ${name}_net
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set over_nets [dict create]
set checked 0
set over 0
set far 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction==input"] {
    if {[string match *CLK [get_property $pin lib_pin_name]]} {
        continue
    }
    set term [sta::sta_to_db_pin $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        continue
    }
    incr checked
    set slew [get_property $pin slew_max]
    set box [$term getBBox]
    # A pin held by a tie cell carries a constant: it needs no driver, and
    # a buffer there would leave it untimed but not held by a tie (run 29:
    # bank 2's A_BM[59], found by scripts/check_sram_paths.tcl).
    set tied 0
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    if {$tied} {
        continue
    }
    set reach 0.0
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            set driver_box [$driver getBBox]
            set reach [expr {max($reach, double(abs([$driver_box xMin] - [$box xMin]) + abs([$driver_box yMin] - [$box yMin])) / $dbu)}]
        }
    }
    if {$reach > $macro_pin_reach} {
        incr far
    } elseif {$slew eq "" || $slew <= $macro_pin_slew} {
        continue
    } else {
        incr over
    }
    dict set over_nets [$net getName] $net
    dict set sta_nets [$net getName] [get_nets -of_objects $pin]
}
# Every macro on such a net gets its own driver for its pins on it: a
# BIST data net runs to several macros.
set groups [dict create]
set nets [dict create]
set macros [dict create]
dict for {name net} $over_nets {
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![$term isInputSignal] || ![[$inst getMaster] isBlock]} {
            continue
        }
        set key [list $name [$inst getName]]
        dict lappend groups $key $term
        dict set nets $key [dict get $sta_nets $name]
        dict set macros $key $inst
    }
}
set block [ord::get_db_block]
# Names go on from an earlier pass's
set added 0
foreach inst [$block getInsts] {
    if {[regexp {macro_pin_buf_([0-9]+)$} [$inst getName] -> index]} {
        set added [expr {max($added, $index + 1)}]
    }
}
set first $added
dict for {key terms} $groups {
    set old_net [sta::sta_to_db_net [dict get $nets $key]]
    set macro_box [[dict get $macros $key] getBBox]
    # Loads: the pins, and the diodes of this net within 10 um of one of them
    set loads $terms
    set sum_x 0.0
    set below 0
    foreach term $terms {
        set box [$term getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        if {[$box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$box yMax]} {
            incr below
        }
    }
    foreach iterm [$old_net getITerms] {
        if {![$iterm isInputSignal] || ![string match "sg13g2_antenna*" [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        set diode_box [$iterm getBBox]
        foreach term $terms {
            set box [$term getBBox]
            if {abs([$diode_box xMin] - [$box xMin]) + abs([$diode_box yMin] - [$box yMin]) <= 10 * $dbu} {
                lappend loads $iterm
                break
            }
        }
    }
    set x [expr {round($sum_x / [llength $terms])}]
    if {$below * 2 >= [llength $terms]} {
        set y [expr {[$macro_box yMin] - round(12.0 * $dbu)}]
    } else {
        set y [expr {[$macro_box yMax] + round(12.0 * $dbu)}]
    }
    drive_loads [dict get $nets $key] $loads $x $y macro_pin_buf_$added
    incr added
}
global_connect
set input_drivers [expr {$added - $first}]

# SRAM outputs over 80% of their capacitance limit of 64 fF (bank 1's
# A_DOUT[43], 70 fF at sign-off on run 27, 76 fF on run 28's global route,
# its capture gate 260 um away): a repeater just outside the macro's edge
# at the pin drives every load but the pin's own antenna diodes. The
# requirement allows repeaters on the read path; run 27 read bank 1's data
# with 0.79 ns of slack.
set macro_output_cap 0.051e-12
set scene [sta::cmd_scene]
set repeaters 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction==output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [$net capacitance $scene max] <= $macro_output_cap} {
        continue
    }
    set term [sta::sta_to_db_pin $pin]
    set old_net [$term getNet]
    set macro_box [[$term getInst] getBBox]
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$box yMax]} {
        set y [expr {[$macro_box yMin] - round(12.0 * $dbu)}]
    } else {
        set y [expr {[$macro_box yMax] + round(12.0 * $dbu)}]
    }
    set loads {}
    foreach iterm [$old_net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load_box [$iterm getBBox]
        if {[string match "sg13g2_antenna*" [[[$iterm getInst] getMaster] getName]]
                && abs([$load_box xMin] - [$box xMin]) + abs([$load_box yMin] - [$box yMin]) <= 20 * $dbu} {
            continue
        }
        lappend loads $iterm
    }
    drive_loads $net $loads $x $y macro_pin_buf_$added
    incr added
    incr repeaters
}
global_connect

# The new drivers and repeaters on free spots beside their place
set block [ord::get_db_block]
spot_grid $block
set placed 0
set stranded 0
foreach inst [$block getInsts] {
    if {![regexp {macro_pin_buf_([0-9]+)$} [$inst getName] -> index] || $index < $first} {
        continue
    }
    lassign [$inst getLocation] x y
    if {[move_to_spot $block $inst $x $y 12 300] < 0} {
        incr stranded
    } else {
        incr placed
    }
}
utl::info FLW 919 [format "%d of %d SRAM input pins over %.2f ns of slew and %d with a driver over %.0f um away, on %d nets: %d drivers beside the pins; %d repeaters at outputs over %.0f fF; %d on free spots, %d left to the legalizer" \
    $over $checked $macro_pin_slew $far $macro_pin_reach [dict size $over_nets] $input_drivers $repeaters [expr {$macro_output_cap * 1e15}] $placed $stranded]
