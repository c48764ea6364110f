# Scan chains traced from the RX_DATA pads to the TX_DATA pads of a database
#
#   SCAN_ODB=6_final.odb SCAN_OUT=build/sim/scan openroad -no_init -no_splash -exit sim/scan_chains.tcl

set chain_count 16
set spread_limit 0.10
set faults 0

proc fault {message} {
    global faults
    incr faults
    puts "FAIL $message"
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
    return [string match sg13g2_sdfrbpq_* [master_of $inst]]
}

proc is_lockup {inst} {
    return [string match sg13g2_dllrq_* [master_of $inst]]
}

# Repeaters that a chain may pass: buffers, hold delay cells and inverters
proc repeater_kind {inst} {
    set master [master_of $inst]
    if {[string match sg13g2_inv_* $master]} {
        return inverter
    }
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        return buffer
    }
    return ""
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

# Every input pin reachable from a net through repeaters, with the number
# of inverters passed on the way
proc reachable_inputs {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen [dict create]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] current inversions
        set queue [lrange $queue 1 end]
        if {$current eq "NULL" || [dict exists $seen [$current getId]]} {
            continue
        }
        dict set seen [$current getId] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set kind [repeater_kind $inst]
            if {$kind eq ""} {
                lappend found [list $iterm $inversions]
                continue
            }
            set next_inversions [expr {$kind eq "inverter" ? $inversions + 1 : $inversions}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend queue [list [$output getNet] $next_inversions]
                }
            }
        }
    }
    return $found
}

# A net and every net that buffers drive from it, keyed by net id
proc buffered_nets {net} {
    set nets [dict create [$net getId] 1]
    foreach entry [reachable_inputs $net] {
        if {[lindex $entry 1] % 2 == 0} {
            dict set nets [[[lindex $entry 0] getNet] getId] 1
        }
    }
    return $nets
}

# Phase of a clock pin against CLK in shift: 0 for CLK, 1 for CLK inverted.
# The trace runs back through the clock tree, the clock gates (open in
# shift) and the test clock muxes, whose A1 input is CLK under TEST_MODE.
proc clock_phase {iterm} {
    global test_mode_nets clock_net
    set net [$iterm getNet]
    set phase 0
    for {set step 0} {$step < 200} {incr step} {
        if {$net eq "NULL"} {
            break
        }
        if {[$net getId] == [$clock_net getId]} {
            return $phase
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [master_of $driver]
        set kind [repeater_kind $driver]
        if {$kind eq "inverter"} {
            set phase [expr {1 - $phase}]
            set net [[$driver findITerm A] getNet]
        } elseif {$kind eq "buffer"} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match sg13g2_slgcp_* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match sg13g2_mux2_* $master]
                  && [dict exists $test_mode_nets [[[$driver findITerm S] getNet] getId]]} {
            set net [[$driver findITerm A1] getNet]
        } else {
            break
        }
    }
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not clocked from CLK in shift"
}

# Shift timing in half CLK cycles from the rising edge after which a bit is
# put on RX_DATA, so rising edges fall on even counts. Each proc gives the
# time at which the bit leaves a flip-flop or latch that it reached at time.
proc flop_time {time phase} {
    set next [expr {$time + 1}]
    if {$next % 2 != $phase} {
        incr next
    }
    return $next
}

proc latch_time {time phase} {
    # Transparent while GATE_N is low, i.e. while CLK is low for phase 0.
    # After an even count CLK is high.
    set clock_high [expr {$time % 2 == 0}]
    if {$clock_high == $phase} {
        return $time
    }
    return [expr {$time + 1}]
}

proc pad_net {block name pin} {
    set pad [$block findInst $name]
    if {$pad eq "NULL"} {
        return NULL
    }
    return [output_net $pad $pin]
}

proc trace_all {} {
    global chain_count spread_limit faults test_mode_nets clock_net
    set block [ord::get_db_block]
    set clock_net [pad_net $block u_pad_clk p2c]
    if {$clock_net eq "NULL"} {
        fault "CLK pad has no core-side net"
        return
    }

    # Scan enable: every AND of SCAN_EN and TEST_MODE, and its buffers
    set scan_en_net [pad_net $block u_pad_scan_en p2c]
    set test_mode_net [pad_net $block u_pad_test_mode p2c]
    if {$scan_en_net eq "NULL" || $test_mode_net eq "NULL"} {
        fault "SCAN_EN or TEST_MODE pad has no core-side net"
        return
    }
    set scan_en_nets [buffered_nets $scan_en_net]
    set test_mode_nets [buffered_nets $test_mode_net]
    set enable_nets [dict create]
    foreach inst [$block getInsts] {
        if {![string match sg13g2_and2_* [master_of $inst]]} {
            continue
        }
        set a [[$inst findITerm A] getNet]
        set b [[$inst findITerm B] getNet]
        if {$a eq "NULL" || $b eq "NULL"} {
            continue
        }
        set a [$a getId]
        set b [$b getId]
        if {([dict exists $scan_en_nets $a] && [dict exists $test_mode_nets $b])
            || ([dict exists $test_mode_nets $a] && [dict exists $scan_en_nets $b])} {
            set enable_nets [dict merge $enable_nets [buffered_nets [output_net $inst X]]]
        }
    }
    if {[dict size $enable_nets] == 0} {
        fault "no AND of SCAN_EN and TEST_MODE found"
    }

    # Scan flip-flops and their enables
    set scan_flops {}
    set unenabled {}
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst]} {
            lappend scan_flops $inst
            set enable [[$inst findITerm SCE] getNet]
            if {$enable eq "NULL" || ![dict exists $enable_nets [$enable getId]]} {
                lappend unenabled [$inst getName]
            }
        }
    }
    if {[llength $scan_flops] == 0} {
        fault "no scan flip-flops in the database"
        return
    }
    if {[llength $unenabled] > 0} {
        fault "[llength $unenabled] scan flip-flops take SCE from no scan enable, for example [lindex $unenabled 0]"
    }

    # Follow each chain. The order goes to scan_chains.txt and one line per
    # chain (flip-flops, latches, inversions mod 2, shift cycles) to
    # scan_lengths.txt for the shift simulation.
    set owner [dict create]
    set order_file [open [file join $::env(SCAN_OUT) scan_chains.txt] w]
    set length_file [open [file join $::env(SCAN_OUT) scan_lengths.txt] w]
    puts $order_file "# Generated by sim/scan_chains.tcl from $::env(SCAN_ODB)"
    puts $length_file "# Generated by sim/scan_chains.tcl from $::env(SCAN_ODB): chain flops latches inversions cycles"
    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set net [pad_net $block u_pad_rx_data$chain p2c]
        set out_pad [$block findInst u_pad_tx_data$chain]
        if {$net eq "NULL" || $out_pad eq "NULL"} {
            fault "chain $chain: pad u_pad_rx_data$chain or u_pad_tx_data$chain missing or unconnected"
            continue
        }
        set flops 0
        set latches 0
        set inversions 0
        set time 0
        set last "u_pad_rx_data$chain"
        set last_flop ""
        set complete 0
        while {1} {
            set next {}
            foreach entry [reachable_inputs $net] {
                lassign $entry iterm passed
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {([is_scan_flop $inst] && $pin eq "SCD") || ([is_lockup $inst] && $pin eq "D")} {
                    lappend next [list $iterm $passed]
                } elseif {[string match sg13g2_mux2_* [master_of $inst]] && $pin eq "A1"} {
                    set select [[$inst findITerm S] getNet]
                    if {$select ne "NULL" && [dict exists $enable_nets [$select getId]]} {
                        lappend next [list $iterm $passed]
                    }
                }
            }
            if {[llength $next] == 0} {
                fault "chain $chain: broken after $last, no scan input follows"
                break
            }
            if {[llength $next] > 1} {
                set names {}
                foreach entry $next {
                    lappend names "[[[lindex $entry 0] getInst] getName]/[[[lindex $entry 0] getMTerm] getName]"
                }
                fault "chain $chain: $last fans out to [llength $next] scan inputs: [join $names {, }]"
                break
            }
            lassign [lindex $next 0] iterm passed
            set inversions [expr {$inversions + $passed}]
            set inst [$iterm getInst]
            set name [$inst getName]

            if {[is_scan_flop $inst]} {
                if {[dict exists $owner $name]} {
                    fault "chain $chain: $name is already on chain [dict get $owner $name]"
                    break
                }
                dict set owner $name $chain
                incr flops
                set last_flop $name
                set time [flop_time $time [clock_phase [$inst findITerm CLK]]]
                puts $order_file "chain $chain flop $name"
                set net [output_net $inst Q]
            } elseif {[is_lockup $inst]} {
                if {[dict exists $owner $name]} {
                    fault "chain $chain: lockup latch $name is already on chain [dict get $owner $name]"
                    break
                }
                dict set owner $name $chain
                incr latches
                set time [latch_time $time [clock_phase [$inst findITerm GATE_N]]]
                puts $order_file "chain $chain latch $name"
                set net [output_net $inst Q]
            } else {
                # Test mux: its output must reach this chain's TX_DATA pad
                set reached {}
                foreach entry [reachable_inputs [output_net $inst X]] {
                    lassign $entry pad_iterm pad_passed
                    if {[[$pad_iterm getMTerm] getName] eq "c2p"} {
                        lappend reached [list [[$pad_iterm getInst] getName] $pad_passed]
                    }
                }
                if {[llength $reached] != 1 || [lindex $reached 0 0] ne "u_pad_tx_data$chain"} {
                    fault "chain $chain: test mux $name drives the pads [join $reached {, }], not u_pad_tx_data$chain alone"
                    break
                }
                set inversions [expr {$inversions + [lindex $reached 0 1]}]
                puts $order_file "chain $chain mux $name"
                set complete 1
                break
            }
            set last $name
        }
        if {!$complete} {
            continue
        }
        if {$flops == 0} {
            fault "chain $chain: no flip-flop between the pads"
            continue
        }
        if {[string match *stage1_q* $last_flop]} {
            fault "chain $chain: ends on the synchronizer first stage $last_flop"
        }
        set inverting [expr {$inversions % 2}]
        set cycles [expr {$time / 2}]
        puts "chain $chain: $flops flip-flops, $latches lockup latches, $cycles shift cycles[expr {$inverting ? ", inverting" : ""}]"
        puts $length_file "$chain $flops $latches $inverting $cycles"
        lappend lengths $flops
    }
    close $order_file
    close $length_file

    # Every scan flip-flop on exactly one chain
    set orphans {}
    foreach inst $scan_flops {
        if {![dict exists $owner [$inst getName]]} {
            lappend orphans [$inst getName]
        }
    }
    if {[llength $orphans] > 0} {
        fault "[llength $orphans] of [llength $scan_flops] scan flip-flops are on no chain, for example [lindex $orphans 0]"
    }
    set stray {}
    foreach inst [$block getInsts] {
        if {[is_lockup $inst] && ![dict exists $owner [$inst getName]]} {
            lappend stray [$inst getName]
        }
    }
    if {[llength $stray] > 0} {
        fault "[llength $stray] lockup latches are on no chain, for example [lindex $stray 0]"
    }

    # Lengths
    if {[llength $lengths] != $chain_count} {
        fault "[llength $lengths] of $chain_count chains traced in full"
    }
    if {[llength $lengths] > 0} {
        set shortest [tcl::mathfunc::min {*}$lengths]
        set longest [tcl::mathfunc::max {*}$lengths]
        puts "FIGURE scan_chain_min $shortest"
        puts "FIGURE scan_chain_max $longest"
        if {$longest > $shortest * (1.0 + $spread_limit)} {
            fault "chain lengths $shortest to $longest differ by more than [expr {round($spread_limit * 100)}]%"
        }
        puts "scan flip-flops: [llength $scan_flops], on chains: [tcl::mathop::+ {*}$lengths]"
    }
}

foreach name {SCAN_ODB SCAN_OUT} {
    if {![info exists ::env($name)]} {
        puts "FAIL scan_chains: $name is not set"
        exit 1
    }
}
if {![file exists $::env(SCAN_ODB)]} {
    puts "FAIL scan_chains: no database $::env(SCAN_ODB)"
    exit 1
}
file mkdir $::env(SCAN_OUT)
read_db $::env(SCAN_ODB)

if {[catch trace_all message]} {
    puts "FAIL scan_chains: $message"
    exit 1
}
if {$faults > 0} {
    puts "FAIL scan_chains: $faults faults"
    exit 1
}
puts "PASS scan_chains: $chain_count chains from RX_DATA to TX_DATA, every scan flip-flop on exactly one"
exit 0
