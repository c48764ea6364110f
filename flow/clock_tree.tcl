# After the tree: propagated constraints, early macro branch, repair
#
# The flow skips its own repair after the tree (SKIP_CTS_REPAIR_TIMING), so
# that the constraints can first be read again with the tree built: the
# port budgets follow the tree and the macro pins lose their ideal lead.
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] copies.tcl]
source [file join [file dirname [info script]] clock_repair.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tree buffers back beside their sinks (clock_repair.tcl)
return_clock_buffers 50.0

set ::clock_tree_built 1
if {[catch {read_sdc $::env(FLOW_SDC_FILE)} message]} {
    utl::error FLW 978 "constraints with the tree: $message"
}
source [file join [file dirname [info script]] wire_rc.tcl]
estimate_parasitics -placement

# Latest rising arrival of CLK at a pin, at the slow corner
proc clock_arrival {pin_name} {
    sta::redirect_string_begin
    set failed [catch {report_arrival -scene slow [get_pins $pin_name]} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        utl::error FLW 979 "no arrival at $pin_name: $message"
    }
    if {![regexp {\(CLK \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
        utl::error FLW 972 "no CLK arrival at $pin_name: $text"
    }
    return $arrival
}

# The CLK tree, net by net from the root, with each net's depth
proc tree_nets {block root_name} {
    set depth [dict create $root_name 0]
    set queue [list $root_name]
    while {[llength $queue]} {
        set queue [lassign $queue name]
        set net [$block findNet $name]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set child [[$output getNet] getName]
                    if {![dict exists $depth $child]} {
                        dict set depth $child [expr {[dict get $depth $name] + 1}]
                        lappend queue $child
                    }
                }
            }
        }
    }
    return $depth
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Leaves hung across the bank column
#
# The builder can hang a leaf buffer on a branch point across a bank macro
# from it. On run 33 clkbuf_8_77_0 and clkbuf_8_73_0 stood at y = 1360 um,
# below bank 1, and drove six leaves of north decoder 0 and bank 1 at y =
# 1800 um: those leaves came 0.35 to 0.4 ns after the median leaf here and
# 0.7 to 1.1 ns after it on the global route. Hold at fast then put delay
# cells into the decoder's paths from the scheduler, and setup missed by
# 0.50 ns there. A leaf over 250 um from its driver and more than 0.25 ns
# after the median leaf moves to the tree net within 250 um whose
# predicted arrival (its driver's, and 0.3 ns per mm of wire) is nearest
# the median, if that gains at least 0.1 ns. A net keeps at most 8 sinks.
set tree [tree_nets $block $::macro_clock_root]
set leaf_outputs {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]] && [dict exists $tree [[[$inst findITerm A] getNet] getName]]} {
        lappend leaf_outputs [list [clock_arrival [$inst getName]/X] $inst]
    }
}
set leaf_outputs [lsort -real -index 0 $leaf_outputs]
set median_leaf [lindex $leaf_outputs [expr {[llength $leaf_outputs] / 2}] 0]
set branch_points {}
dict for {name depth} $tree {
    set net [$block findNet $name]
    set driver [net_driver $net]
    if {$depth == 0 || $driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]
            || [string match clkbuf_leaf_* [[$driver getInst] getName]]} {
        continue
    }
    set inst [$driver getInst]
    lassign [clock_pin_centre $driver] x y
    lappend branch_points [list $net $x $y [clock_arrival [$inst getName]/[[$driver getMTerm] getName]]]
}
set rehung 0
foreach leaf_output $leaf_outputs {
    lassign $leaf_output arrival leaf
    if {$arrival - $median_leaf <= 0.25} {
        continue
    }
    set input [$leaf findITerm A]
    set driver [net_driver [$input getNet]]
    lassign [clock_pin_centre $input] lx ly
    lassign [clock_pin_centre $driver] dx dy
    if {abs($lx - $dx) + abs($ly - $dy) <= 250 * $dbu} {
        continue
    }
    set input_arrival [clock_arrival [$leaf getName]/A]
    set best ""
    set best_error [expr {$arrival - $median_leaf - 0.1}]
    foreach point $branch_points {
        lassign $point net x y driver_arrival
        set distance [expr {double(abs($x - $lx) + abs($y - $ly)) / $dbu}]
        if {$distance > 250.0 || $net eq [$input getNet] || [llength [$net getITerms]] > 8} {
            continue
        }
        set predicted [expr {$arrival - $input_arrival + $driver_arrival + 0.0003 * $distance}]
        if {abs($predicted - $median_leaf) < $best_error} {
            set best $net
            set best_error [expr {abs($predicted - $median_leaf)}]
        }
    }
    if {$best eq ""} {
        continue
    }
    utl::info FLW 969 [format "%s, %.3f ns after the median leaf, moved from %s to %s" \
        [$leaf getName] [expr {$arrival - $median_leaf}] [[$input getNet] getName] [$best getName]]
    $input disconnect
    $input connect $best
    incr rehung
}
if {$rehung} {
    estimate_parasitics -placement
    repair_clock_nets
    estimate_parasitics -placement
}
utl::info FLW 968 [format "%d leaves hung on a nearer tree net (median leaf %.3f ns)" $rehung $median_leaf]

# Register leaves of the CLK tree
set tree [tree_nets $block $::macro_clock_root]
set leaf_sum 0.0
set leaf_count 0
set index 0
foreach inst [$block getInsts] {
    if {![string match "sg13g2_sdfrbpq_*" [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || ![dict exists $tree [$clock_net getName]]} {
        continue
    }
    if {[incr index] % 16} {
        continue
    }
    set leaf_sum [expr {$leaf_sum + [clock_arrival [$inst getName]/CLK]}]
    incr leaf_count
}
set leaf_arrival [expr {$leaf_sum / $leaf_count}]
utl::info FLW 973 [format "CLK register leaves: mean arrival %.3f ns over %d sampled flops, %d tree nets" \
    $leaf_arrival $leaf_count [dict size $tree]]

# Early branch
#
# Each bank gate is hung on the tree net whose predicted SRAM clock leads
# the register leaves by 0.82 ns, inside the plan's 0.6 to 0.9 ns. At
# 0.75 ns, run 27's read capture came out 0.11 ns under its global-route
# estimate once routed (+0.488 ns at bank 2's data macro, against the
# required 0.5); the address and write-data paths keep over 2.5 ns.
# The prediction is the driver's arrival, 0.3 ns per mm of wire and the
# gate itself; after each round the error seen at the SRAM pins corrects it.
set target_lead 0.82
set candidates {}
dict for {name depth} $tree {
    set net [$block findNet $name]
    set driver [net_driver $net]
    if {$depth == 0 || $driver eq "NULL" || [llength [$net getITerms]] > 8} {
        continue
    }
    set inst [$driver getInst]
    lassign [$inst getLocation] x y
    set pin_name [$inst getName]/[[$driver getMTerm] getName]
    lappend candidates [list $name $x $y [clock_arrival $pin_name]]
}

proc bank_lead {gate_name leaf_arrival} {
    regexp {^(u_core/u_bank[0-3])/} $gate_name -> bank
    set latest 0.0
    foreach macro {u_data u_check} {
        set latest [expr {max($latest, [clock_arrival $bank/$macro/A_CLK])}]
    }
    return [expr {$leaf_arrival - $latest}]
}

# Each bank gate drives the clock pins of its two SRAMs, 550 um apart, and
# the tree builder leaves that net unbuffered: on run 17 bank 2's gate
# output had 1.51 ns of slew at the slow corner. A strong buffer right behind
# each gate drives it, and the lead below is measured with it.
buffer_macro_clocks $::macro_clock_gates sg13g2_buf_16

set bias [dict create]
foreach gate_name $::macro_clock_gates {
    dict set bias $gate_name 0.3
}
for {set round 0} {$round < 5} {incr round} {
    foreach gate_name $::macro_clock_gates {
        set gate [$block findInst $gate_name]
        set clock_pin [$gate findITerm CLK]
        if {[$clock_pin getNet] ne "NULL"} {
            $clock_pin disconnect
        }
        lassign [$gate getLocation] gate_x gate_y
        set best ""
        set best_score ""
        foreach candidate $candidates {
            lassign $candidate name x y arrival
            set distance [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}]
            if {$distance > 1500.0} {
                continue
            }
            set predicted [expr {$arrival + 0.0003 * $distance + [dict get $bias $gate_name]}]
            set score [expr {abs($leaf_arrival - $predicted - $target_lead) + 0.0001 * $distance}]
            if {$best_score eq "" || $score < $best_score} {
                set best $candidate
                set best_score $score
                dict set predictions $gate_name $predicted
            }
        }
        if {$best eq ""} {
            utl::error FLW 974 "no tree net within 1.5 mm of $gate_name"
        }
        $clock_pin connect [$block findNet [lindex $best 0]]
        dict set chosen $gate_name [lindex $best 0]
    }
    estimate_parasitics -placement
    repair_clock_nets
    estimate_parasitics -placement
    set settled 1
    foreach gate_name $::macro_clock_gates {
        set lead [bank_lead $gate_name $leaf_arrival]
        set error [expr {$leaf_arrival - $lead - [dict get $predictions $gate_name]}]
        dict set bias $gate_name [expr {[dict get $bias $gate_name] + $error}]
        utl::info FLW 975 [format "round %d: %s on %s leads by %.3f ns" \
            $round $gate_name [dict get $chosen $gate_name] $lead]
        if {$lead < 0.6 || $lead > 0.9} {
            set settled 0
        }
    }
    if {$settled} {
        break
    }
}
if {!$settled} {
    utl::warn FLW 976 "an SRAM clock lead is outside 0.6 to 0.9 ns"
}

# Test clock muxes
#
# In TEST_MODE the link and SPI domains take CLK through their test muxes
# (rtl/clock_reset.sv). The tree builder hangs each mux's CLK input on a
# register leaf of the CLK tree, so in shift those domains' registers are
# clocked one tree late: on run 18's first tree the receive mux's CLK input
# had 2.14 ns at the slow corner and tx_fifo's head registers 4.89 ns,
# against about 3.0 ns at the CLK register leaves. That broke the port skew
# in shift (run 17: 1.45 ns against 1.2) and made the hold repair put delay
# cells into the transmit FIFO's read mux, which the functional paths share.
# Each mux's CLK input is moved to the tree net that brings its domain's
# registers nearest the CLK register leaves, with the same prediction and
# correction as the bank gates above.
proc domain_registers {block net_name} {
    set pins {}
    dict for {name depth} [tree_nets $block $net_name] {
        foreach iterm [[$block findNet $name] getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && [string match "sg13g2_sdfrbpq_*" $master]} {
                lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $pins
}

proc domain_arrival {pins} {
    set sum 0.0
    set count 0
    for {set i 0} {$i < [llength $pins]} {incr i 8} {
        set sum [expr {$sum + [clock_arrival [lindex $pins $i]]}]
        incr count
    }
    return [expr {$sum / $count}]
}

set test_muxes {
    u_core/u_clock_reset/u_rx_clock_mux/u_cell
    u_core/u_clock_reset/u_spi_clock_mux/u_cell
    u_core/u_clock_reset/u_spi_falling_mux/u_cell
}
set mux_bias [dict create]
foreach mux_name $test_muxes {
    set mux [$block findInst $mux_name]
    if {$mux eq "NULL"} {
        utl::error FLW 997 "no test clock mux $mux_name"
    }
    set registers [domain_registers $block [[[$mux findITerm X] getNet] getName]]
    if {![llength $registers]} {
        utl::error FLW 998 "no registers behind $mux_name"
    }
    dict set mux_registers $mux_name $registers
    dict set mux_bias $mux_name 0.0
}
for {set round 0} {$round < 4} {incr round} {
    set moved {}
    foreach mux_name $test_muxes {
        set mux [$block findInst $mux_name]
        set input [$mux findITerm A1]
        set input_arrival [clock_arrival $mux_name/A1]
        set behind [expr {[domain_arrival [dict get $mux_registers $mux_name]] - $input_arrival}]
        set target [expr {$leaf_arrival - $behind}]
        lassign [$mux getLocation] mux_x mux_y
        set best ""
        set best_score ""
        foreach candidate $candidates {
            lassign $candidate name x y arrival
            set distance [expr {double(abs($x - $mux_x) + abs($y - $mux_y)) / $dbu}]
            if {$distance > 1500.0 || [llength [[$block findNet $name] getITerms]] > 8} {
                continue
            }
            set predicted [expr {$arrival + 0.0003 * $distance + [dict get $mux_bias $mux_name]}]
            set score [expr {abs($predicted - $target) + 0.0001 * $distance}]
            if {$best_score eq "" || $score < $best_score} {
                set best $name
                set best_score $score
                dict set mux_prediction $mux_name $predicted
                dict set mux_behind $mux_name $behind
            }
        }
        if {$best eq ""} {
            utl::error FLW 999 "no tree net within 1.5 mm of $mux_name"
        }
        if {[[$input getNet] getName] ne $best} {
            $input disconnect
            $input connect [$block findNet $best]
        }
        dict set mux_net $mux_name $best
    }
    estimate_parasitics -placement
    repair_clock_nets
    estimate_parasitics -placement
    set settled 1
    foreach mux_name $test_muxes {
        set input_arrival [clock_arrival $mux_name/A1]
        set domain [domain_arrival [dict get $mux_registers $mux_name]]
        set error [expr {$input_arrival - [dict get $mux_prediction $mux_name]}]
        dict set mux_bias $mux_name [expr {[dict get $mux_bias $mux_name] + $error}]
        utl::info FLW 954 [format "round %d: %s on %s, its registers at %.3f ns against %.3f at the CLK leaves" \
            $round $mux_name [dict get $mux_net $mux_name] $domain $leaf_arrival]
        if {abs($domain - $leaf_arrival) > 0.3} {
            set settled 0
        }
    }
    if {$settled} {
        break
    }
}

# Transmit FIFO entry clocks
#
# The tree builder hangs the eight transmit FIFO entry gates on a short tree
# of their own from the clock root, so on run 27 their entries were clocked
# 0.9 to 1.2 ns before the CLK register leaves at the slow corner (2.37 to
# 2.59 ns against about 3.5). Every write path into the entries lost that
# much: the worst path of run 27 (-0.275 ns at sign-off, north decoder 2
# through the read pipeline into an entry) had 1.42 ns less clock at its
# end than at its start. The entries' reads are crossings into the link
# clock, bounded without clock latency (constraints/functional.tcl), so the
# early clock bought nothing. Each gate's CLK input is moved to the tree net
# that brings its entry's registers nearest the CLK register leaves, with
# the same prediction and correction as the bank gates above.
set entry_gates {}
foreach inst [$block getInsts] {
    if {[string match {u_core/u_tx_fifo/g_entry*u_clock_gate/u_cell} [$inst getName]]} {
        lappend entry_gates [$inst getName]
    }
}
if {[llength $entry_gates] != 8} {
    utl::error FLW 923 "found [llength $entry_gates] transmit FIFO entry gates, not 8"
}
set old_gate_nets {}
set gate_bias [dict create]
foreach gate_name $entry_gates {
    set gate [$block findInst $gate_name]
    set registers [domain_registers $block [[[$gate findITerm GCLK] getNet] getName]]
    if {![llength $registers]} {
        utl::error FLW 924 "no registers behind $gate_name"
    }
    dict set gate_registers $gate_name $registers
    dict set gate_bias $gate_name 0.0
    lappend old_gate_nets [[[$gate findITerm CLK] getNet] getName]
}
for {set round 0} {$round < 4} {incr round} {
    foreach gate_name $entry_gates {
        set gate [$block findInst $gate_name]
        set input [$gate findITerm CLK]
        set behind [expr {[domain_arrival [dict get $gate_registers $gate_name]] - [clock_arrival $gate_name/CLK]}]
        set target [expr {$leaf_arrival - $behind}]
        lassign [$gate getLocation] gate_x gate_y
        set best ""
        set best_score ""
        foreach candidate $candidates {
            lassign $candidate name x y arrival
            set distance [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}]
            if {$distance > 1500.0 || [llength [[$block findNet $name] getITerms]] > 8} {
                continue
            }
            set predicted [expr {$arrival + 0.0003 * $distance + [dict get $gate_bias $gate_name]}]
            set score [expr {abs($predicted - $target) + 0.0001 * $distance}]
            if {$best_score eq "" || $score < $best_score} {
                set best $name
                set best_score $score
                dict set gate_prediction $gate_name $predicted
            }
        }
        if {$best eq ""} {
            utl::error FLW 925 "no tree net within 1.5 mm of $gate_name"
        }
        if {[[$input getNet] getName] ne $best} {
            $input disconnect
            $input connect [$block findNet $best]
        }
        dict set gate_net $gate_name $best
    }
    estimate_parasitics -placement
    repair_clock_nets
    estimate_parasitics -placement
    set settled 1
    foreach gate_name $entry_gates {
        set input_arrival [clock_arrival $gate_name/CLK]
        set domain [domain_arrival [dict get $gate_registers $gate_name]]
        set error [expr {$input_arrival - [dict get $gate_prediction $gate_name]}]
        dict set gate_bias $gate_name [expr {[dict get $gate_bias $gate_name] + $error}]
        utl::info FLW 926 [format "round %d: %s on %s, its registers at %.3f ns against %.3f at the CLK leaves" \
            $round $gate_name [dict get $gate_net $gate_name] $domain $leaf_arrival]
        if {abs($domain - $leaf_arrival) > 0.15} {
            set settled 0
        }
    }
    if {$settled} {
        break
    }
}
if {!$settled} {
    utl::warn FLW 927 "a transmit FIFO entry's registers are over 0.15 ns from the CLK register leaves"
}

# The short tree that held the gates drives nothing now: its buffers go,
# from the leaves up.
set removed 0
set queue [lsort -unique $old_gate_nets]
while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    set driver [net_driver $net]
    if {$loads || $driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
        continue
    }
    set input [$inst findITerm A]
    set upstream [expr {[$input getNet] eq "NULL" ? "" : [[$input getNet] getName]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$upstream ne ""} {
        lappend queue $upstream
    }
}
utl::info FLW 928 "$removed clock buffers without loads removed"
estimate_parasitics -placement

# Clock slew at the register pins
#
# On run 27 copy 2's queue register state_q[95] hung on a level-8 tree net
# whose buffer legalization had put 500 um from its sinks (clkbuf_8_96_0),
# and sign-off read 204 ps of clock slew at typ against 150. Register clock
# pins over 0.2 ns at slow on the placement estimate get a buffer beside
# them. Tried on run 28's tree database in a session of its own: 8 buffers
# on 7 nets, after which 5 of the 8 pins read under 0.2 ns; two link_rx
# registers and one lockup latch kept their figure, buffer or not, which is
# not yet understood.
split_slow_clock_sinks 0.2 80.0 sg13g2_buf_8 clock_slew
estimate_parasitics -placement

# Timing repair with the tree
#
# With both corners loaded the forwarded TX_CLK takes the other corner's
# latency, so the transmit ports read -3.7 ns setup and -2.3 ns hold while
# each corner alone passes. In run 12 the repair spent its passes and most
# of its 1,507 hold buffers on them, so they are left out of the repair and
# their constraints restored after it.
set transmit_outputs [get_ports {TX_VALID TX_DATA* RX_CREDIT}]
set_false_path -to $transmit_outputs
# Slew and capacitance first: the flow runs no design repair after the
# tree, and on run 17 a receive FIFO entry's clock gate enable came out of a
# nor4_1 into 219 fF with 5.63 ns of slew at sign-off.
estimate_parasitics -placement
repair_design_helper
estimate_parasitics -placement

# Receive inputs: the port registers' hold first, on a branch of their own
#
# Each receive input pad drives its port register and, as a scan input, the
# first flip-flop of a chain. After the tree both miss hold: the port
# register against RX_CLK, whose tree is about 3.5 ns deep at the slow
# corner, and the chain head against CLK (the tester's earliest change in
# shift). The hold repair then put one delay chain in front of both loads,
# and the chain head's crossing bound in func (4.5 ns from the pin) stopped
# it early: run 19 signed off -0.58 ns of hold at the slow corner on
# RX_DATA[2] and TX_CREDIT. So the port registers are repaired first, with
# the chain heads' hold set aside, and their delay goes on a branch that
# feeds them alone. Their setup has over 5 ns to spare, so this pass asks
# 0.3 ns more of their hold (a minimum input delay of 0.7 ns instead of 1.0)
# for the routed tree, which on run 19 came out later than its estimate.
set receive_inputs [get_ports {RX_VALID RX_DATA* TX_CREDIT}]
set_false_path -hold -from $receive_inputs -to [get_clocks CLK]
set_input_delay -clock RX_CLK -min 0.7 -add_delay $receive_inputs
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_input_delay -clock RX_CLK -min 1.0 -add_delay $receive_inputs
unset_path_exceptions -hold -from $receive_inputs -to [get_clocks CLK]
report_checks -path_delay min -from $receive_inputs -to [get_clocks RX_CLK] -format end -group_path_count 5
estimate_parasitics -placement
repair_timing_helper
unset_path_exceptions -to $transmit_outputs

# The SRAM diodes back beside their pins and gates (sram_diodes.tcl)
source [file join [file dirname [info script]] sram_diodes.tcl]
rehome_sram_diodes
clear_blocked_square
join_regions
detailed_placement

# Copies moved by legalization
for {set round 0} {$round < 5} {incr round} {
    set gap [single_copy_gap $block]
    utl::info FLW 977 [format "closest copies of a single-logic register: %.1f um" $gap]
    if {$gap >= 20.0} {
        break
    }
    spread_copies $block [expr {9 + 2 * $round}] 20
    detailed_placement
}
check_placement -verbose
global_connect
check_supplies -grid
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
