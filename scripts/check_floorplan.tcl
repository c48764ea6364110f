# Floorplan and scan targets on a placed (or later) database
#
#   CHECK_ODB=build/flow/.../3_place.odb openroad -exit scripts/check_floorplan.tcl
#
# CHECK_CONFIG names the flow settings (default flow/config.mk),
# VOTED_REGISTERS the flip-flop triples of the netlist's voters and
# COPIES_TCL the copy rules (default flow/copies.tcl). With
# SCAN_STITCHED=0 the chains are not traced, only full scan is held.

set root [file normalize [file join [file dirname [info script]] ..]]
set config_file [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : [file join $root flow config.mk]}]
set stitched [expr {[info exists ::env(SCAN_STITCHED)] ? $::env(SCAN_STITCHED) : 1}]
set faults {}
set notes {}

proc fault {message} {
    global faults
    lappend faults $message
    puts "FAIL $message"
}
proc note {message} {
    global notes
    lappend notes $message
    puts "     $message"
}

# Flow settings
set settings {}
set handle [open $config_file]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $handle
foreach name {CORE_SIDE CORE_UTILIZATION_TARGET MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![dict exists $settings $name]} {
        puts "FAIL $config_file sets no $name"
        exit 1
    }
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc um {value} {
    global dbu
    return [format %.2f [expr {double($value) / $dbu}]]
}
proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

# Outline: a square core of the set side
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set side [expr {round([dict get $settings CORE_SIDE] * $dbu)}]
if {$core_width != $side || $core_height != $side} {
    fault "core is [um $core_width] x [um $core_height] um, the settings give [um $side] um square"
}
set die [$block getDieArea]
if {[$die dx] != [$die dy]} {
    fault "die is [um [$die dx]] x [um [$die dy]] um, not square"
}

# Blocked square: the north-east S/3 of the core, exactly
set square_x [expr {[$core xMax] - $core_width / 3}]
set square_y [expr {[$core yMax] - $core_height / 3}]
set square [list $square_x $square_y [$core xMax] [$core yMax]]

set covered 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $square_x && [$box yMin] <= $square_y &&
        [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} {
        set covered 1
    }
}
if {!$covered} {
    fault "no hard placement blockage covers the blocked square"
}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && [$box xMin] <= $square_x && [$box yMin] <= $square_y &&
            [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} {
            set covered 1
        }
    }
    if {!$covered} {
        fault "no routing obstruction covers the blocked square on [$layer getName]"
    }
}

set intruders 0
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] {*}$square]} {
        incr intruders
        if {$intruders <= 10} {
            fault "instance [$inst getName] ([[$inst getMaster] getName]) lies in the blocked square"
        }
    }
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$square]} {
        fault "row [$row getName] reaches into the blocked square"
    }
}
set wired 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[overlaps $sbox {*}$square]} {
                incr intruders
                if {$intruders <= 10} {
                    fault "grid shape of [$net getName] at ([um [$sbox xMin]], [um [$sbox yMin]]) lies in the blocked square"
                }
            }
        }
    }
    if {[$net getWire] ne "NULL"} {
        incr wired
    }
}
# A routed net's wire cannot be read from Tcl here (dbWire's bounding box
# comes back as an optional and its shapes crash the shell), so signal
# wiring in the square is checked on the final DEF by
# scripts/check_signal_layers.py --keep-out-blockage
if {$wired} {
    puts "NOTE $wired routed nets: their wires are checked against the blocked square on the DEF, not here"
}
if {$intruders > 10} {
    fault "[expr {$intruders - 10}] more objects in the blocked square"
}

# Utilization on the L
set l_area [expr {(double($core_width) * $core_height - double($core_width / 3) * ($core_height / 3)) / $dbu / $dbu}]
set property [odb::dbDoubleProperty_find $block starting_utilization]
if {$property eq "NULL"} {
    fault "the database holds no starting utilization from the floorplan"
} else {
    set starting [$property getValue]
    set target [dict get $settings CORE_UTILIZATION_TARGET]
    if {abs($starting - $target) > 1.0} {
        fault [format "starting utilization %.1f%% on the L, target %s%% within 1 point" $starting $target]
    } else {
        note [format "starting utilization %.1f%% on the L, target %s%%" $starting $target]
    }
    puts [format "FIGURE starting_utilization_pct %.1f" $starting]
}
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    if {[$master isCore] || [$master isBlock]} {
        set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set utilization [expr {100.0 * $placed_area / $l_area}]
note [format "cells and macros now take %.1f%% of the L (%.0f of %.0f um2), fill left out" \
    $utilization $placed_area $l_area]
puts [format "FIGURE utilization_l_pct %.1f" $utilization]

# Pads on their sides
set handle [open [file join $root flow pads.tsv]]
gets $handle
set die_x [expr {([$die xMin] + [$die xMax]) / 2}]
set die_y [expr {([$die yMin] + [$die yMax]) / 2}]
set pad_count 0
while {[gets $handle line] >= 0} {
    if {$line eq ""} {
        continue
    }
    lassign [split $line "\t"] lead side name cell signal
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fault "pad $name (lead $lead) is missing"
        continue
    }
    if {[[$inst getMaster] getName] ne $cell} {
        fault "pad $name is [[$inst getMaster] getName], the table says $cell"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - $die_x}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - $die_y}]
    if {abs($x) > abs($y)} {
        set placed [expr {$x < 0 ? "west" : "east"}]
    } else {
        set placed [expr {$y < 0 ? "south" : "north"}]
    }
    if {$placed ne $side} {
        fault "pad $name (lead $lead) is on the $placed side, the table says $side"
    }
    incr pad_count
}
close $handle
note "$pad_count pads checked against the pad table"

# Bank rows: from the north D (bank 0, R0), C (1, MX), B (2, R0), A (3, MX),
# data and check side by side in the west arm
set expected_orient {0 R0 1 MX 2 R0 3 MX}
set previous_bottom {}
foreach bank {0 1 2 3} {
    set data [$block findInst u_core/u_bank$bank/u_data]
    set check [$block findInst u_core/u_bank$bank/u_check]
    if {$data eq "NULL" || $check eq "NULL"} {
        fault "bank $bank macros are missing"
        continue
    }
    foreach inst [list $data $check] {
        if {[$inst getOrient] ne [dict get $expected_orient $bank]} {
            fault "[$inst getName] is [$inst getOrient], row of bank $bank is [dict get $expected_orient $bank]"
        }
        if {[[$inst getBBox] xMax] > $square_x} {
            fault "[$inst getName] is not in the west arm"
        }
    }
    set data_box [$data getBBox]
    set check_box [$check getBBox]
    if {[$data_box yMin] != [$check_box yMin] || [$check_box xMin] <= [$data_box xMax]} {
        fault "bank $bank: the check macro is not beside and east of the data macro"
    }
    if {$previous_bottom ne "" && [$data_box yMax] > $previous_bottom} {
        fault "bank $bank is not below bank [expr {$bank - 1}]"
    }
    if {$bank == 2 && $previous_bottom ne "" && $previous_bottom - [$data_box yMax] < 20 * $dbu} {
        fault "rows B and C are [um [expr {$previous_bottom - [$data_box yMax]}]] um apart, under 20"
    }
    set previous_bottom [$data_box yMin]
}

# Copy regions: bands in both spines for each copy, bands of different
# copies at least 20 um apart, each holding its own copy
set regions {}
set spines_seen {}
foreach region [$block getRegions] {
    if {[regexp {^copy([0-2])_(south|north)_[a-z]+$} [$region getName] -> copy spine]} {
        dict lappend regions $copy $region
        dict set spines_seen $copy $spine 1
    }
}
set complete [expr {[dict size $regions] == 3}]
foreach copy [expr {$complete ? [dict keys $regions] : {}}] {
    if {[dict size [dict get $spines_seen $copy]] != 2 ||
        [llength [dict get $regions $copy]] != [llength [dict get $regions 0]]} {
        set complete 0
    }
}
if {!$complete} {
    fault "copy regions: [join [lmap region [$block getRegions] {$region getName}] {, }], expected the same units of copy0 to copy2 in the south and north spines"
} else {
    for {set first 0} {$first < 3} {incr first} {
        for {set second [expr {$first + 1}]} {$second < 3} {incr second} {
            set nearest {}
            foreach region_a [dict get $regions $first] {
                foreach a [$region_a getBoundaries] {
                    foreach region_b [dict get $regions $second] {
                        foreach b [$region_b getBoundaries] {
                            set dx [expr {max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]))}]
                            set dy [expr {max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]))}]
                            set distance [expr {hypot($dx, $dy)}]
                            if {$nearest eq "" || $distance < $nearest} {
                                set nearest $distance
                            }
                        }
                    }
                }
            }
            if {$nearest < 20 * $dbu} {
                fault "regions of copy$first and copy$second are [um $nearest] um apart, under 20"
            } else {
                note "regions of copy$first and copy$second are [um $nearest] um apart"
            }
        }
    }

    # Members of a copy's groups and every flip-flop of the copy must lie in
    # the copy's regions, judged by the cell's centre so that a global
    # placement, which is not yet legal, can be checked too. Buffers that the
    # flow added outside the regions belong to no copy.
    set strays 0
    set members 0
    foreach inst [$block getInsts] {
        set group [$inst getGroup]
        if {$group ne "NULL" && [regexp {^copy([0-2])_} [$group getName] -> copy]} {
        } elseif {[regexp {^u_core/(u_copy|u_decode_north)([0-2])/} [$inst getName] -> unit copy] &&
                  [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        } else {
            continue
        }
        incr members
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set inside 0
        foreach region [dict get $regions $copy] {
            foreach boundary [$region getBoundaries] {
                if {$x >= [$boundary xMin] && $x <= [$boundary xMax] &&
                    $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
                    set inside 1
                }
            }
        }
        if {!$inside} {
            incr strays
            if {$strays <= 10} {
                fault "[$inst getName] lies outside the regions of copy$copy"
            }
        }
    }
    if {$strays > 10} {
        fault "[expr {$strays - 10}] more cells lie outside their copy's regions"
    }
    note "$members cells of the copies (group members and flip-flops) checked against their regions"
}

# Copy separation: the copies of every voted register at least 20 um
# apart, edge to edge. The flow's copy_of tells which flip-flops are copies
# of one register.
source [expr {[info exists ::env(COPIES_TCL)] ? $::env(COPIES_TCL) : [file join $root flow copies.tcl]}]
set copies {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        set copy [copy_of [$inst getName]]
        if {$copy ne ""} {
            dict lappend copies [lindex $copy 0] [list [lindex $copy 1] $inst]
        }
    }
}
if {[dict size $copies] == 0} {
    fault "no flip-flop is a copy of a voted register"
}

# Every flip-flop triple behind a voter of the netlist must be keyed as the
# copies 0, 1 and 2 of one register, so that no voted register escapes the
# separation below. scripts/voted_registers.py writes the triples.
set voted_file [expr {[info exists ::env(VOTED_REGISTERS)] ? $::env(VOTED_REGISTERS) : ""}]
if {$voted_file eq "" || ![file readable $voted_file]} {
    fault "no list of voted registers in VOTED_REGISTERS ('$voted_file')"
} else {
    set flop_names {}
    foreach inst [$block getInsts] {
        if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
            dict set flop_names [string map {\\ ""} [$inst getName]] 1
        }
    }
    set triples 0
    set unkeyed 0
    set handle [open $voted_file]
    foreach line [split [read $handle] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set names [split $line "\t"]
        if {[llength $names] != 3} {
            fault "unreadable line in $voted_file: $line"
            continue
        }
        incr triples
        set keys {}
        set numbers {}
        set missing {}
        foreach name $names {
            if {![dict exists $flop_names $name]} {
                lappend missing $name
                continue
            }
            lassign [copy_of $name] key copy
            lappend keys $key
            lappend numbers $copy
        }
        if {$missing ne "" || [llength [lsort -unique $keys]] != 1 || [lindex $keys 0] eq "" || [lsort $numbers] ne {0 1 2}} {
            incr unkeyed
            if {$unkeyed > 10} {
                continue
            }
            if {$missing ne ""} {
                fault "voted flip-flops missing from the database: [join $missing {, }]"
            } else {
                fault "voted register not keyed as one register's copies 0, 1 and 2: [join $names {, }]"
            }
        }
    }
    close $handle
    if {$unkeyed > 10} {
        fault "[expr {$unkeyed - 10}] more voted registers not keyed"
    }
    if {$triples == 0} {
        fault "$voted_file holds no voted register"
    } elseif {$unkeyed == 0} {
        note "$triples flip-flop triples behind the netlist's voters, each keyed as one register"
    }
}
set odd_registers 0
set close_registers 0
set closest ""
set closest_register ""
foreach register [lsort [dict keys $copies]] {
    set members [dict get $copies $register]
    set numbers [lsort [lmap member $members {lindex $member 0}]]
    if {$numbers ne {0 1 2}} {
        incr odd_registers
        if {$odd_registers <= 10} {
            fault "register $register has copies [join $numbers {, }], not 0, 1 and 2"
        }
        continue
    }
    set gap ""
    foreach first $members {
        foreach second $members {
            if {[lindex $first 0] >= [lindex $second 0]} {
                continue
            }
            set a [[lindex $first 1] getBBox]
            set b [[lindex $second 1] getBBox]
            set dx [expr {max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]))}]
            set dy [expr {max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]))}]
            set distance [expr {hypot($dx, $dy)}]
            if {$gap eq "" || $distance < $gap} {
                set gap $distance
            }
        }
    }
    if {$gap < 20 * $dbu} {
        incr close_registers
        if {$close_registers <= 10} {
            fault "copies of $register are [um $gap] um apart, under 20"
        }
    }
    if {$closest eq "" || $gap < $closest} {
        set closest $gap
        set closest_register $register
    }
}
if {$odd_registers > 10} {
    fault "[expr {$odd_registers - 10}] more registers without exactly three copies"
}
if {$close_registers > 10} {
    fault "[expr {$close_registers - 10}] more registers with copies under 20 um apart"
}
if {$closest ne ""} {
    note "[dict size $copies] voted registers, closest copies [um $closest] um apart ($closest_register)"
    puts "FIGURE min_copy_separation_um [um $closest]"
}

# Signal layers
set layer_order {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend layer_order [$layer getName]
    }
}
set top_allowed [lsearch $layer_order Metal5]
set top_set [lsearch $layer_order [dict get $settings MAX_ROUTING_LAYER]]
if {$top_set < 0 || $top_set > $top_allowed} {
    fault "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], signals must stay on Metal5 or below"
}
if {[lsearch $layer_order [dict get $settings MIN_ROUTING_LAYER]] < 0} {
    fault "MIN_ROUTING_LAYER [dict get $settings MIN_ROUTING_LAYER] is not a routing layer"
}
# The routed wires' layers are checked on the final DEF by
# scripts/check_signal_layers.py, for the reason given at the blocked square

# Full scan
set flops 0
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?df} $master]} {
        incr flops
        if {[string match sg13g2_sdf* $master]} {
            lappend scan_flops $inst
        } else {
            lappend plain $inst
        }
    }
}
if {$flops == 0} {
    fault "no flip-flops found"
}
if {[llength $plain] > 0} {
    fault "[llength $plain] of $flops flip-flops are not scan flops, for example [[lindex $plain 0] getName]"
} else {
    note "all $flops flip-flops are scan flops"
}

# Scan chains: 16, lengths within 10% of each other. A chain is followed
# from a scan flop's SCD pin back through buffers and lockup latches to the
# previous flop.
if {!$stitched} {
    note "chains not traced (SCAN_STITCHED=0)"
} else {
    set next {}
    set heads {}
    foreach inst $scan_flops {
        set scan_in [$inst findITerm SCD]
        set net [$scan_in getNet]
        set source {}
        while {$net ne "NULL"} {
            set driver {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || [[$driver getMaster] isPad]} {
                break
            }
            if {[regexp {^sg13g2_s?df} [[$driver getMaster] getName]]} {
                set source $driver
                break
            }
            if {[string match sg13g2_dllrq* [[$driver getMaster] getName]]} {
                set net [[$driver findITerm D] getNet]
                continue
            }
            set inputs [lmap iterm [$driver getITerms] {
                expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
            }]
            if {[llength $inputs] != 1} {
                break
            }
            set net [[lindex $inputs 0] getNet]
        }
        if {$source eq ""} {
            lappend heads $inst
        } else {
            dict set next [$source getName] $inst
        }
    }
    set lengths {}
    foreach head $heads {
        set length 1
        set inst $head
        while {[dict exists $next [$inst getName]]} {
            set inst [dict get $next [$inst getName]]
            incr length
        }
        lappend lengths $length
    }
    if {[llength $lengths] != 16} {
        fault "[llength $lengths] scan chains, expected 16"
    }
    if {[llength $lengths] > 0} {
        set longest [tcl::mathfunc::max {*}$lengths]
        set shortest [tcl::mathfunc::min {*}$lengths]
        if {$longest > 1.1 * $shortest} {
            fault "scan chain lengths $shortest to $longest differ by more than 10%"
        } else {
            note "scan chains $shortest to $longest flops long"
        }
    }
}

if {[llength $faults] > 0} {
    puts "check_floorplan: FAIL, [llength $faults] faults"
    exit 1
}
puts "check_floorplan: PASS"
