# Timing ECO on the routed chip
#
#   ECO_ODB=6_final.odb ECO_SPEF_DIR=signoff/parasitics ECO_OUT=results/eco \
#   ECO_TARGETS_DIR=results/eco/targets \
#       openroad -no_init -threads N -exit flow/eco.tcl
#
# Sign-off's own extraction gives the slack, and flow/eco_targets.tcl lists
# what misses on it in each of sign-off's modes and corners (one file per
# mode and corner in ECO_TARGETS_DIR, written before this session). The
# ECO changes only what those lists name: cells on a setup path sized up,
# as tried there on the extraction, and a buffer in front of each hold
# endpoint. The new and changed cells are legalized with every other cell
# locked, and only the nets whose pins changed, and the nets that cross a
# gcell where global route overflows, are routed again. Writes 6_1_fill.odb
# and .sdc for the flow's final report and GDS.
#
# Runs 27 and 29 repaired the whole chip instead, timed on the placement
# estimate under the flow's constraints: the repair chased misses that
# sign-off did not report, rerouted about a thousand nets, and made setup
# worse (run 29: -0.026 to -0.269 ns on 11 endpoints, runs/017).

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir checks.tcl]
source [file join $flow_dir copies.tcl]
source [file join $flow_dir clock_repair.tcl]

foreach name {ECO_ODB ECO_SPEF_DIR ECO_OUT FLOW_CONSTRAINTS PLATFORM_DIR} {
    if {![info exists ::env($name)]} {
        utl::error FLW 990 "$name is not set"
    }
}

# Libraries and parasitics, one corner each for setup and hold
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corners {
    slow slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C
    fast fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C
}
define_corners slow fast
foreach {corner cells pads macros} $corners {
    read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cells.lib
    read_liberty -corner $corner $kit/sg13g2_io/lib/$pads.lib
    foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$macros.lib
    }
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc [file join $flow_dir flow.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach {corner cells pads macros} $corners {
    set spef [file join $::env(ECO_SPEF_DIR) $cells.spef]
    if {![file exists $spef]} {
        utl::error FLW 991 "no parasitics $spef"
    }
    read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Nothing to repair
#
# With the repair's own constraints below (transmit outputs left out, the
# tester's earliest input change on the scan inputs, SCAN_EN low for setup),
# no setup or hold miss on sign-off's extraction, the SRAM read data
# captured with 0.55 ns to spare, and no core pin over its slew or
# capacitance limit (the pads' own pins are the pad ring's), the routed
# database goes on unchanged: a repair there would only move cells and
# wires that pass, and the reroute and its antenna rounds take most of an
# hour (56 min on run 27). Setup is judged here with the SRAMs at sign-off's
# common derate (constraints/common.tcl) in place of the flow's read margin
# (flow/flow.sdc), which the repair below keeps.
set transmit_outputs [get_ports {TX_VALID TX_DATA* RX_CREDIT}]
set_false_path -to $transmit_outputs
set sram_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *]
set_timing_derate -late -cell_delay 1.05 $sram_cells
set_case_analysis 0 [get_ports SCAN_EN]
# Setup only: this session reads recovery differently from sign-off's
# modes (on run 28, -0.021 ns from a core reset synchronizer into the SPI
# frame state, where sign-off passed recovery by +0.155 ns), so recovery
# is left to sign-off.
set setup_slack ""
foreach path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
    set end_pin [get_property [get_property $path endpoint] lib_pin_name]
    if {$end_pin in {RESET_B SET_B}} {
        continue
    }
    set slack [get_property $path slack]
    if {$setup_slack eq "" || $slack < $setup_slack} {
        set setup_slack $slack
    }
}
set read_slack ""
foreach path [find_timing_paths -from $sram_cells -path_delay max -group_path_count 1] {
    set read_slack [get_property $path slack]
}
if {$read_slack eq "" || $setup_slack eq ""} {
    utl::error FLW 912 "no setup path, or none from the SRAMs"
}
unset_case_analysis [get_ports SCAN_EN]
set_timing_derate -late -cell_delay $::sram_read_derate $sram_cells
set_input_delay -clock CLK -min 2.0 -add_delay [get_ports {RX_VALID RX_DATA* TX_CREDIT SPI_CS_N}]
set hold_slack [sta::worst_slack -min]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set limit_report [sta::redirect_string_end]
# The flow's own slew target (flow/flow.sdc) is tighter than the Liberty
# limits that sign-off judges: a pin held to it alone is not counted.
set flow_slew_target $::flow_slew_target
set limit_pins {}
set section ""
foreach line [split $limit_report "\n"] {
    if {[regexp {^max (slew|capacitance)} $line -> section]} {
        continue
    }
    if {![regexp {^\s*(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
        continue
    }
    if {[string match u_pad_* $pin] || ($section eq "slew" && abs($limit - $flow_slew_target) < 1e-6)} {
        continue
    }
    lappend limit_pins $pin
}
set limit_pins [lsort -unique $limit_pins]

# Sign-off's view of setup and hold: the target lists of every mode and
# corner (flow/eco_targets.tcl). A list that is missing or holds a line
# that does not parse stops the ECO.
set target_modes {func bist shift}
set target_corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
if {![info exists ::env(ECO_TARGETS_DIR)]} {
    utl::error FLW 904 "ECO_TARGETS_DIR is not set"
}
set sizes [dict create]
set hold_need [dict create]
set hold_room [dict create]
set setup_misses [dict create]
set signoff_setup ""
set signoff_hold ""
foreach mode $target_modes {
    foreach corner $target_corners {
        set file [file join $::env(ECO_TARGETS_DIR) ${mode}_$corner.tsv]
        if {![file readable $file]} {
            utl::error FLW 905 "no ECO targets $file"
        }
        set channel [open $file]
        set lines [split [string trimright [read $channel] "\n"] "\n"]
        close $channel
        foreach line $lines {
            if {$line eq ""} {
                continue
            }
            set fields [split $line "\t"]
            switch -- [lindex $fields 0] {
                setup {
                    lassign $fields - pin slack
                    if {$signoff_setup eq "" || $slack < $signoff_setup} {
                        set signoff_setup $slack
                    }
                    dict set setup_misses $pin 1
                }
                size {
                    lassign $fields - inst master
                    if {![dict exists $sizes $inst]
                            || [regsub {.*_} $master {}] > [regsub {.*_} [dict get $sizes $inst] {}]} {
                        dict set sizes $inst $master
                    }
                }
                hold {
                    lassign $fields - pin slack setup
                    if {$signoff_hold eq "" || $slack < $signoff_hold} {
                        set signoff_hold $slack
                    }
                    set key [list $pin [string index $corner 0]]
                    set need [expr {0.03 - $slack}]
                    if {![dict exists $hold_need $key] || $need > [dict get $hold_need $key]} {
                        dict set hold_need $key $need
                    }
                    if {![dict exists $hold_room $pin] || $setup < [dict get $hold_room $pin]} {
                        dict set hold_room $pin $setup
                    }
                }
                default {
                    utl::error FLW 906 "unparsed line in $file: $line"
                }
            }
        }
    }
}
# With no line under a list's margin, its worst slack is at least the margin
foreach name {signoff_setup signoff_hold} {
    if {[set $name] eq ""} {
        set $name 0.03
    }
}
utl::info FLW 907 [format "sign-off's modes on the extraction: setup %.4f ns on %d endpoints under 0.03 ns (%d cells to size up), hold %.4f ns on %d endpoints under 0.03 ns" \
    $signoff_setup [dict size $setup_misses] [dict size $sizes] $signoff_hold [dict size $hold_room]]
set setup_slack $signoff_setup
set hold_slack $signoff_hold
utl::info FLW 914 [format "on the extraction: setup %.3f ns, SRAM read data %.3f ns, hold %.3f ns, %d core pins over a slew or capacitance limit" \
    $setup_slack $read_slack $hold_slack [llength $limit_pins]]
# The read data's figure here came out 0.04 ns above the project's own
# check of it (scripts/check_sram_paths.tcl) on run 28 (0.607 against
# 0.565 ns), so it must reach 0.55 ns for the 0.5 that the check holds.
if {$setup_slack >= 0 && $read_slack >= 0.55 && $hold_slack >= 0 && [llength $limit_pins] == 0} {
    utl::info FLW 913 "nothing to repair: the routed database goes on unchanged"
    unset_path_exceptions -to $transmit_outputs
    write_db [file join $::env(ECO_OUT) 6_1_fill.odb]
    write_sdc [file join $::env(ECO_OUT) 6_1_fill.sdc]
    set marker [open [file join $::env(ECO_OUT) eco_unchanged] w]
    puts $marker [format "setup %.3f ns, SRAM read data %.3f ns, hold %.3f ns, 0 pins over a limit" \
        $setup_slack $read_slack $hold_slack]
    close $marker
    exit
}

# Pins of every net before the repair
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[[$inst getMaster] getName]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}
set before [net_pins $block]

# Clock nets
#
# Behind each bank clock gate a strong buffer, where the tree stage did not
# put one (runs before 18), and, with ECO_CLOCK_SPLIT_UM set, a buffer of
# their own for clock sinks further than that from their leaf driver
# (flow/clock_repair.tcl). The bank gates are found as the tree stage finds
# them.
remove_fillers

# Cells before any change, with their masters: only cells that are not in
# this list, or whose master changed, move in legalization
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

set bank_gates {}
foreach inst [$block getInsts] {
    if {[regexp {^u_core/u_bank[0-3]/u_clock_gate/u_cell$} [$inst getName]]} {
        lappend bank_gates [$inst getName]
    }
}
if {[llength $bank_gates] != 4} {
    utl::error FLW 958 "found [llength $bank_gates] bank clock gates, not 4"
}
# insert_buffer gives the buffer the gate's hierarchy and a number after
# the name (u_core/u_bank0/u_clock_gate/macro_clkbuf_0N), so the tree
# stage's buffers are found by the pattern. Run 18's first ECO looked for
# the bare name, put a second buffer behind each gate and stopped in
# legalization (DPL-0033), since the new buffers were already locked.
set macro_buffers 0
foreach inst [$block getInsts] {
    if {[string match {*/u_clock_gate/macro_clkbuf_*} [$inst getName]]} {
        incr macro_buffers
    }
}
if {$macro_buffers == 0} {
    buffer_macro_clocks $bank_gates sg13g2_buf_16
}
if {[info exists ::env(ECO_CLOCK_SPLIT_UM)] && $::env(ECO_CLOCK_SPLIT_UM) ne ""} {
    split_far_clock_sinks $::env(ECO_CLOCK_SPLIT_UM) 80.0 sg13g2_buf_8 clock_split
}


# Repair
#
# Slew and capacitance on sign-off's extraction, when a core pin is over its
# limit: run 18's global route met its overflow by detours, so 283 nets
# were routed more than twice their pins' box (up to 4.2 mm for 0.54 mm),
# and only the extraction showed it.
if {[llength $limit_pins]} {
    if {[catch {repair_design -slew_margin 10 -cap_margin 10 -verbose} message]} {
        utl::warn FLW 989 "repair_design on the extraction stopped: $message"
    }
}

# Setup: the cells that flow/eco_targets.tcl sized up on a missing path, the
# largest drive where two modes or corners chose differently. A resized
# cell keeps its nets.
set resized 0
dict for {inst_name master} $sizes {
    set cell [get_cells -quiet $inst_name]
    if {[llength $cell] != 1} {
        utl::error FLW 908 "no instance $inst_name to size up"
    }
    if {[get_property $cell ref_name] ne $master} {
        replace_cell $cell $master
        incr resized
    }
}

# Hold: a buffer in front of each endpoint under the margin, beside it. A
# buffer of drive 1 adds about 0.05 ns at fast and 0.1 ns at slow; where
# more is needed, the kit's shortest delay gate. The endpoint's setup
# slack in every mode at that corner must leave room for the buffer at the
# slow corner (0.3 ns for the buffer, 1.0 ns for the delay gate), or the
# endpoint is left and listed.
set inserted 0
set left {}
dict for {pin room} $hold_room {
    set need 0.0
    foreach corner {s t f} {
        if {[dict exists $hold_need [list $pin $corner]]} {
            set corner_need [dict get $hold_need [list $pin $corner]]
            set need [expr {max($need, $corner eq "s" ? $corner_need / 2.0 : $corner_need)}]
        }
    }
    set cell [expr {$need <= 0.04 ? "sg13g2_buf_1" : "sg13g2_dlygate4sd1_1"}]
    set cost [expr {$cell eq "sg13g2_buf_1" ? 0.3 : 1.0}]
    set sta_pin [get_pins -quiet $pin]
    if {[llength $sta_pin] != 1} {
        utl::error FLW 909 "no pin $pin for a hold buffer"
    }
    # A list from the fast corner holds the setup slack at fast, so the room
    # is also taken at slow here, on the flow's constraints
    foreach path [find_timing_paths -to $sta_pin -path_delay max -group_path_count 1] {
        set room [expr {min($room, [get_property $path slack])}]
    }
    if {$room < $cost} {
        lappend left $pin
        continue
    }
    set box [[sta::sta_to_db_pin $sta_pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $cell -load_pins $sta_pin -location [list $x $y] \
        -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
    incr inserted
}
utl::info FLW 959 "$resized cells sized up for setup, $inserted hold buffers in front of their endpoints, [llength $left] hold endpoints without setup room: $left"
write_db [file join $::env(ECO_OUT) eco_repaired.odb]

# Legalization
#
# Only new and resized cells move: every other cell is locked while the
# detailed placer runs, and placed again after it. Run 16's and run 17's
# ECOs let the placer move any cell, and legalization moved 1,730 cells
# over 50 um in the strips under bank 2, which undid the repair (run 16) or
# crowded global routing (run 17). As in the flow, a new cell that lies in a
# copy's band joins that band's group (flow/place_groups.tcl).
source [file join $flow_dir place_groups.tcl]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# The single logic's copies come locked from global route
# (flow/global_route_pre.tcl). One that the repair resized must move to be
# legal: on run 21's first ECO a copy of bank 1's BIST enable grew to
# sdfrbpq_2 in place and overlapped its voter (DPL-0033). It is free for
# this legalization alone, and the copies' gap is measured after it.
set resized_copies {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $cells_before $name]
            && [dict get $cells_before $name] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
        lappend resized_copies $inst
    }
}
utl::info FLW 996 "[llength $locked] unchanged cells locked, [expr {[llength [$block getInsts]] - [llength $locked]}] others free to move, [llength $resized_copies] of them resized locked cells"
detailed_placement -max_displacement {1000 600}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $resized_copies {
    $inst setPlacementStatus LOCKED
}
check_placement -verbose
utl::info FLW 992 [format "closest copies of a single-logic register: %.1f um" [single_copy_gap $block]]

write_db [file join $::env(ECO_OUT) eco_placed.odb]

# Wires of the nets whose pins changed or moved
set after [net_pins $block]
set changed 0
dict for {name terms} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
}
utl::info FLW 993 "$changed nets routed again"

# Routing of the changed nets
#
# The resizer cannot rebuffer from the router's incremental state of a
# database read from disk (RSZ-0074), so the repair estimates new nets from
# their placement, and global route then runs whole. It routes only the nets
# without wires and counts every kept wire as an obstruction over its whole
# gcell, and detailed routing keeps those wires and routes the rest. The
# router refuses any guide that global route left congested (DRT-0352).
# Global route here keeps less capacity back than the flow's (Metal2 0.35,
# Metal3 0.2, Metal4 and Metal5 0.1 in flow/global_route_pre.tcl): the
# reserve is for the detailed router's room around the guides.
source [file join $flow_dir routing_layers.tcl]
foreach {layer adjustment} {Metal2 0.2 Metal3 0.1 Metal4 0.05 Metal5 0.05} {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Pin access first, as in the flow's global route
pin_access

# Global route until no gcell overflows
#
# As the global router counts them, the kept wires take every track of
# Metal2 to Metal5 in a few gcells of rx_fifo and tx_fifo, so a changed net
# that must pass or leave there overflows (capacity 0 at a changed net's
# pin on run 21 and run 22), whatever the adjustments, and the detailed
# router refuses such guides. After an overflowed round the wires of every
# signal net that crosses those gcells or their neighbours are taken out,
# and global route runs again with those nets.

# Overflowed gcells of a global-route congestion report, as boxes in
# database units
proc overflowed_gcells {report} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set file [open $report]
    set text [read $file]
    close $file
    set boxes {}
    set pattern {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)}
    foreach {- x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
        lappend boxes [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                           [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    }
    if {[llength $boxes] != [regexp -all {violation type:} $text]} {
        utl::error FLW 932 "unparsed entries in $report"
    }
    return $boxes
}

proc boxes_overlap {box x0 y0 x1 y1} {
    lassign $box bx0 by0 bx1 by1
    return [expr {$x1 >= $bx0 && $x0 <= $bx1 && $y1 >= $by0 && $y0 <= $by1}]
}

# Clock nets keep their wires, so that the tree's skew stays as extracted
# by sign-off
proc is_clock_net {net} {
    if {[string match clknet_* [$net getName]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[string match *CLK [[$iterm getMTerm] getName]]} {
            return 1
        }
    }
    return 0
}

# Whether a segment or via of the wire lies in one of the boxes
proc wire_crosses {wire boxes} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    set crosses 0
    while {!$crosses} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            if {$previous eq ""} {
                set previous [list $x $y]
            }
            lassign $previous px py
            set x0 [expr {min($x, $px)}]
            set x1 [expr {max($x, $px)}]
            set y0 [expr {min($y, $py)}]
            set y1 [expr {max($y, $py)}]
            foreach box $boxes {
                if {[boxes_overlap $box $x0 $y0 $x1 $y1]} {
                    set crosses 1
                    break
                }
            }
            set previous [list $x $y]
        } elseif {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_JUNCTION
                  || $opcode == $::odb::dbWireDecoder_SHORT || $opcode == $::odb::dbWireDecoder_VWIRE} {
            set previous {}
        }
    }
    $decoder -delete
    return $crosses
}

# Takes out the wires of every signal net that crosses one of the gcells,
# widened by margin on each side, and returns their number. Only nets whose
# pins' box comes within 50 um of a gcell are decoded.
proc reroute_across {block gcells margin} {
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round(50.0 * $dbu)}]
    set windows {}
    set reached {}
    foreach box $gcells {
        lassign $box x0 y0 x1 y1
        lappend windows [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                             [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
        lappend reached [list [expr {$x0 - $margin - $reach}] [expr {$y0 - $margin - $reach}] \
                             [expr {$x1 + $margin + $reach}] [expr {$y1 + $margin + $reach}]]
    }
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [is_clock_net $net]} {
            continue
        }
        set iterms [$net getITerms]
        if {![llength $iterms]} {
            continue
        }
        set box [[lindex $iterms 0] getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        foreach iterm $iterms {
            set box [$iterm getBBox]
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
        set near 0
        foreach window $reached {
            if {[boxes_overlap $window $x0 $y0 $x1 $y1]} {
                set near 1
                break
            }
        }
        if {$near && [wire_crosses [$net getWire] $windows]} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    return $rerouted
}

# Rounds, with a window two gcells wider each time. A round's report lists
# every gcell overflowed so far, since the router's markers stay in the
# block.
set grid [$block getGCellGrid]
set gcell [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
set report [file join $::env(ECO_OUT) eco_congestion.rpt]
for {set round 1} {1} {incr round} {
    file delete $report
    if {![catch {global_route -congestion_iterations 50 -congestion_report_file $report} message]} {
        break
    }
    if {![file exists $report]} {
        utl::error FLW 933 "global route stopped without congestion report: $message"
    }
    file copy -force $report [file join $::env(ECO_OUT) eco_congestion_$round.rpt]
    if {$round == 4} {
        utl::error FLW 934 "global route still overflows after $round rounds: $message"
    }
    set gcells [overflowed_gcells $report]
    set rerouted [reroute_across $block $gcells [expr {2 * $round * $gcell}]]
    utl::info FLW 935 "global route round $round: [llength $gcells] gcells overflowed, $rerouted crossing nets routed again"
}
file delete $report
utl::info FLW 936 "global route without overflow in round $round"

# Antennas are repaired after detailed routing only. With the flow's
# repair on the global route first (repair_antennas -iterations 5, 30 and
# 42 diodes on run 22), the router stopped in its first pass with DRT-1231
# (a pin without access point) on pins to which pin_access alone gives an
# access point, two of them on unchanged cells; without it, the first pass
# ended without that error. Running the router again in the same session
# after DRT-1231 carries the stopped run's violations over.
check_placement -verbose
detailed_route -output_drc [file join $::env(ECO_OUT) eco_route_drc.rpt] -verbose 1

# Antennas of the routed nets, as the flow repairs them after routing, in
# at most three rounds (each reruns the router's first passes)
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc [file join $::env(ECO_OUT) eco_route_drc.rpt] -verbose 1
}
check_antennas -report_file [file join $::env(ECO_OUT) eco_antennas.log]
filler_placement $::env(FILL_CELLS)
global_connect
mark_supply_pins
check_supplies -grid

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db [file join $::env(ECO_OUT) 6_1_fill.odb]
write_sdc [file join $::env(ECO_OUT) 6_1_fill.sdc]
