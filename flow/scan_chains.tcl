# Scan enables and chains, stitched by location after global placement
#
# scan_replace left SCE and SCD open. Each region gets its own AND of
# SCAN_EN and TEST_MODE for its flops' SCE, so that one upset gate reaches
# one region only. The flops are split into 16 chains of equal length by
# cutting the die into 4 x 4 cells of equal flop count. A chain visits its
# flops one clock net at a time, with a lockup latch wherever the clock net
# changes, and the falling-edge flops come first. Chain i runs from
# RX_DATA[i] to TX_DATA[i], where a mux selected by the scan enable takes
# over the pad in shift.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 16

proc scan_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 960 "cell $name is not in the libraries"
    }
    return $master
}

proc pad_net {block pad pin} {
    set inst [$block findInst $pad]
    if {$inst eq "NULL"} {
        utl::error FLW 961 "pad $pad not found"
    }
    return [[$inst findITerm $pin] getNet]
}

proc scan_place {inst x y group} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$group ne "NULL"} {
        $group addInst $inst
    }
}

# Flops and their clock nets
set flops {}
foreach inst [$block getInsts] {
    if {[string match "sg13g2_sdfrbpq_*" [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
if {[llength $flops] < $chains} {
    utl::error FLW 962 "only [llength $flops] scan flops"
}

# A flop whose clock net is driven by an inverter takes the falling edge
proc falling_edge {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match "sg13g2_inv_*" [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Scan enables, one per region
set scan_en [pad_net $block u_pad_scan_en p2c]
set test_mode [pad_net $block u_pad_test_mode p2c]
set and_master [scan_master sg13g2_and2_1]
set regions {}
foreach flop $flops {
    set group [$flop getGroup]
    if {$group ne "NULL"} {
        set region [$group getName]
    } elseif {[regexp {^u_core/u_bank([0-3])/} [$flop getName] -> bank]} {
        set region bank$bank
    } else {
        set region single
    }
    dict lappend regions $region $flop
}
set enable_nets {}
dict for {region members} $regions {
    set net [odb::dbNet_create $block scan_enable_$region]
    set gate [odb::dbInst_create $block $and_master scan_enable_and_$region]
    [$gate findITerm A] connect $scan_en
    [$gate findITerm B] connect $test_mode
    [$gate findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach flop $members {
        [$flop findITerm SCE] connect $net
        lassign [$flop getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $members]
    scan_place $gate [expr {$sum_x / $count}] [expr {$sum_y / $count}] [[lindex $members 0] getGroup]
    dict set enable_nets $region $net
    utl::info FLW 963 "scan enable $region: $count flops"
}

# Chains by location
#
# Four columns of equal flop count, each cut into four cells of equal
# count, numbered in a serpentine so that neighbouring chains are near.
proc by_x {a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}
proc by_y {a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
}
proc split_even {items parts} {
    set result {}
    set total [llength $items]
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * $total / $parts}]
        set last [expr {($part + 1) * $total / $parts - 1}]
        lappend result [lrange $items $first $last]
    }
    return $result
}
set cells {}
set column_index 0
foreach column [split_even [lsort -command by_x $flops] 4] {
    set rows [split_even [lsort -command by_y $column] 4]
    if {$column_index % 2} {
        set rows [lreverse $rows]
    }
    lappend cells {*}$rows
    incr column_index
}

# Order within a cell: one clock net after another, and each net's flops in
# strips of 15.12 um swept in alternate directions.
set strip [expr {round(15.12 * $dbu)}]
proc serpentine {members strip} {
    set keyed {}
    foreach flop $members {
        lassign [$flop getLocation] x y
        set band [expr {$y / $strip}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $flop]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

set latch_master [scan_master sg13g2_dllrq_1]
set tie_master [scan_master sg13g2_tiehi]
set mux_master [scan_master sg13g2_mux2_1]
set single_enable [dict get $enable_nets single]
set core [$block getCoreArea]
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
set latches 0

for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lindex $cells $chain]

    # Groups of one clock net, falling edge first, the rest by their
    # position along the cell's sweep
    set groups {}
    foreach flop $members {
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set falling {}
    set rising {}
    dict for {net_name group_flops} $groups {
        set net [$block findNet $net_name]
        set ordered [serpentine $group_flops $strip]
        set first_y [lindex [[lindex $ordered 0] getLocation] 1]
        if {[falling_edge $net]} {
            lappend falling [list $first_y $ordered]
        } else {
            lappend rising [list $first_y $ordered]
        }
    }
    set sequence {}
    foreach item [concat [lsort -integer -index 0 $falling] [lsort -integer -index 0 $rising]] {
        lappend sequence [lindex $item 1]
    }

    # No chain ends on a synchronizer's first stage, and none feeds a lockup
    # latch, which would give the first stage a second load besides the
    # second stage. Each clock net's run ends on another flop.
    for {set group_index 0} {$group_index < [llength $sequence]} {incr group_index} {
        set group_flops [lindex $sequence $group_index]
        if {![string match "*stage1_q*" [[lindex $group_flops end] getName]]} {
            continue
        }
        for {set index [expr {[llength $group_flops] - 2}]} {$index >= 0} {incr index -1} {
            if {![string match "*stage1_q*" [[lindex $group_flops $index] getName]]} {
                set swap [lindex $group_flops $index]
                set group_flops [lreplace $group_flops $index $index [lindex $group_flops end]]
                set group_flops [lreplace $group_flops end end $swap]
                lset sequence $group_index $group_flops
                break
            }
        }
    }

    # Stitch
    set previous_net [pad_net $block u_pad_rx_data$chain p2c]
    set previous_clock ""
    set previous_falling 0
    set length 0
    foreach group_flops $sequence {
        set clock_net [[[lindex $group_flops 0] findITerm CLK] getNet]
        if {$previous_clock ne "" && $previous_clock ne $clock_net && !$previous_falling} {
            set target [lindex $group_flops 0]
            lassign [$target getLocation] x y
            set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$latches]
            set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_${chain}_$latches]
            set tie_net [odb::dbNet_create $block scan_lockup_tie_${chain}_${latches}_net]
            set latch_net [odb::dbNet_create $block scan_lockup_${chain}_${latches}_q]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm GATE_N] connect $previous_clock
            [$latch findITerm D] connect $previous_net
            [$latch findITerm Q] connect $latch_net
            scan_place $latch $x $y [$target getGroup]
            scan_place $tie $x $y [$target getGroup]
            puts $record "chain $chain latch [$latch getName] [$previous_clock getName] -> [$clock_net getName]"
            set previous_net $latch_net
            incr latches
        }
        foreach flop $group_flops {
            [$flop findITerm SCD] connect $previous_net
            set previous_net [[$flop findITerm Q] getNet]
            puts $record "chain $chain flop [$flop getName]"
            incr length
        }
        set previous_clock $clock_net
        set previous_falling [falling_edge $clock_net]
    }

    # Output mux in front of TX_DATA[chain]
    set pad [$block findInst u_pad_tx_data$chain]
    set functional [[$pad findITerm c2p] getNet]
    set out_net [odb::dbNet_create $block scan_tx_data$chain]
    set mux [odb::dbInst_create $block $mux_master scan_out_mux$chain]
    [$mux findITerm A0] connect $functional
    [$mux findITerm A1] connect $previous_net
    [$mux findITerm S] connect $single_enable
    [$pad findITerm c2p] disconnect
    [$pad findITerm c2p] connect $out_net
    [$mux findITerm X] connect $out_net
    set box [$pad getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - 5 * $dbu, ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - 5 * $dbu, ([$box yMin] + [$box yMax]) / 2))}]
    if {[info exists ::blocked_square]} {
        lassign $::blocked_square square_x0 square_y0
        if {$x >= $square_x0 && $y >= $square_y0} {
            set y [expr {$square_y0 - 10 * $dbu}]
        }
    }
    scan_place $mux $x $y NULL
    puts $record "chain $chain length $length"
    utl::info FLW 964 "scan chain $chain: $length flops"
}
close $record
utl::info FLW 965 "$latches lockup latches"
