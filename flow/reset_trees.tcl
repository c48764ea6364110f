# Reset trees
#
# The fanout repair of placement (the kit's library sets default_max_fanout
# 8) splits a large net into nested groups of eight, one inside the next,
# with small buffers. On run 19 the recovery path from core reset
# synchronizer 2 to copy 2's scheduler ran through 15 such buffers, 7.3 ns
# at the slow corner, and signed off at -0.50 ns (+0.99 ns in the estimate
# after the tree of run 21).
#
# Here, after global placement and before the placement repairs, every
# signal net that reaches more than 128 asynchronous clear or set pins
# through buffers alone is rebuilt as a balanced tree: the buffers below it
# are removed, the pins are split by placement into at most eight groups by
# repeated halving along the wider side, and each group of more than one
# pin gets a buffer at its centre, down to groups of eight pins. A core
# reset of 1,465 pins takes four levels. The repairs that follow size the
# buffers and fix slew on the upper levels' long wires. In the tree of
# variant r22a the same recovery path had +5.15 ns (estimate).
#
# Variant r22a also rebuilt every other net of more than 64 pins (the FIFO
# head selects, scan enables, TEST_MODE), and at global route it read
# -4.54 ns of setup on rx_fifo's head select against run 21's -0.11 ns
# (same estimate), with 9% more wire (10.51 m), since the repairs place a
# string's most critical pins first and a balanced tree does not. So data
# nets are left to the repairs.
set ::reset_tree_minimum 128

proc reset_tree_buffer {inst} {
    set master [$inst getMaster]
    if {![string match "sg13g2_buf_*" [$master getName]]} {
        return 0
    }
    return [expr {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}}]
}

proc reset_tree_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Sinks below a net through buffers, and those buffers
proc reset_tree_collect {net sinks_var buffers_var} {
    upvar $sinks_var sinks
    upvar $buffers_var buffers
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set out [reset_tree_output $inst]
        if {[reset_tree_buffer $inst] && $out ne "NULL" && [llength [$out getBTerms]] == 0} {
            lappend buffers $inst
            reset_tree_collect $out sinks buffers
        } else {
            lappend sinks $iterm
        }
    }
}

proc reset_tree_is_clear {iterm} {
    return [expr {[[$iterm getMTerm] getName] in {RESET_B SET_B}}]
}

proc reset_tree_is_clock {iterm} {
    return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" ||
                  [[$iterm getMTerm] getName] in {CLK GATE GATE_N A_CLK A_BIST_CLK}}]
}

# Pin locations in microns
proc reset_tree_point {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [[$iterm getInst] getLocation] x y
    set master [[$iterm getInst] getMaster]
    return [list [expr {($x + [$master getWidth] / 2.0) / $dbu}] [expr {($y + [$master getHeight] / 2.0) / $dbu}]]
}

# Split a list of {iterm x y} into halves along the wider side
proc reset_tree_halve {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$dx >= $dy ? 1 : 2}]
    set sorted [lsort -real -index $index $items]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Groups of a node: halve until there are eight groups or a group would fall
# to eight pins or fewer
proc reset_tree_groups {items} {
    set groups [list $items]
    while {[llength $groups] < 8} {
        set largest 0
        for {set i 1} {$i < [llength $groups]} {incr i} {
            if {[llength [lindex $groups $i]] > [llength [lindex $groups $largest]]} {
                set largest $i
            }
        }
        set group [lindex $groups $largest]
        if {[llength $group] <= 8} {
            break
        }
        set groups [lreplace $groups $largest $largest {*}[reset_tree_halve $group]]
    }
    return $groups
}

proc reset_tree_build {net items level} {
    if {[llength $items] <= 8} {
        return
    }
    foreach group [reset_tree_groups $items] {
        if {[llength $group] == 1} {
            continue
        }
        set size [llength $group]
        set cell [expr {$size > 256 ? "sg13g2_buf_16" : ($size > 64 ? "sg13g2_buf_8" : "sg13g2_buf_4")}]
        set x 0.0
        set y 0.0
        set pins {}
        foreach item $group {
            lassign $item iterm px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
            lappend pins [get_pins [get_full_name_of_iterm $iterm]]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        set name [format "reset_tree_%d" $::reset_tree_count]
        incr ::reset_tree_count
        # insert_buffer makes the names unique with a number of its own
        set buffer [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $pins \
            -location [list $x $y] -buffer_name $name -net_name ${name}_net]
        set out [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
        set child [[ord::get_db_block] findNet [get_full_name $out]]
        if {$child eq "NULL"} {
            utl::error FLW 991 "reset tree: buffer $name has no output net"
        }
        reset_tree_build $child $group [expr {$level + 1}]
    }
}

proc get_full_name_of_iterm {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc build_reset_trees {} {
    set block [ord::get_db_block]
    set ::reset_tree_count 0
    set roots {}
    foreach inst [$block getInsts] {
        if {[reset_tree_buffer $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
                continue
            }
            set sinks {}
            set buffers {}
            reset_tree_collect $net sinks buffers
            if {[llength $sinks] <= $::reset_tree_minimum} {
                continue
            }
            set clocks 0
            set clears 0
            foreach sink $sinks {
                incr clocks [reset_tree_is_clock $sink]
                incr clears [reset_tree_is_clear $sink]
            }
            if {$clocks == 0 && $clears > $::reset_tree_minimum} {
                lappend roots [list $net $sinks $buffers $clears]
            }
        }
    }
    set inserted 0
    set removed 0
    foreach root $roots {
        lassign $root net sinks buffers clears
        set name [$net getName]
        # Back to one net: every sink on the root, the old buffers removed
        foreach sink $sinks {
            if {[$sink getNet] ne $net} {
                $sink disconnect
                $sink connect $net
            }
        }
        foreach buffer $buffers {
            set out [reset_tree_output $buffer]
            odb::dbInst_destroy $buffer
            if {$out ne "NULL" && [llength [$out getITerms]] == 0} {
                odb::dbNet_destroy $out
            }
        }
        set items [lmap sink $sinks {list $sink {*}[reset_tree_point $sink]}]
        set before $::reset_tree_count
        reset_tree_build $net $items 0
        incr removed [llength $buffers]
        incr inserted [expr {$::reset_tree_count - $before}]
        utl::info FLW 990 [format "reset tree of %s: %d pins (%d clears), %d buffers removed, %d inserted" \
            $name [llength $sinks] $clears [llength $buffers] [expr {$::reset_tree_count - $before}]]
    }
    if {[llength $roots] == 0} {
        utl::error FLW 992 "reset trees: no signal net reaches more than $::reset_tree_minimum clear pins"
    }
    utl::info FLW 993 "reset trees: [llength $roots] nets, $removed buffers removed, $inserted inserted"
}

build_reset_trees
