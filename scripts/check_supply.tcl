# Static IR drop per rail, and current density in the grid and pad
# connections against the kit's DC limits
#
#   openroad -no_init -exit scripts/check_supply.tcl
#
# CHECK_ODB is the routed database, SIGNOFF_OUT the sign-off command's
# folder with ir/NET.current.csv and ir/NET.voltage.csv, CHECK_CONFIG the
# sign-off configuration whose [power] sources feed the rails.

set root [file normalize [file join [file dirname [info script]] ..]]
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : [file join $root build/flow/results/ihp-sg13g2/delgany/base/6_final.odb]}]
set signoff_out [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : [file join $root build/signoff/delgany]}]
set config_file [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : [file join $root signoff/delgany.toml]}]
set tech_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set drop_limit_pct 3.0
set faults 0

proc fault {message} {
    global faults
    incr faults
    puts "FAIL $message"
}
proc stop {message} {
    puts "FAIL $message"
    puts "check_supply: FAIL, cannot run"
    exit 1
}
foreach file [list $odb_file $config_file $tech_lef] {
    if {![file readable $file]} {
        stop "$file is missing"
    }
}

# Feed points of each rail, from the [power] table
set sources {}
set handle [open $config_file]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*sources\.(\w+)\s*=\s*\[(.*)\]\s*$} $line -> net points]} {
        foreach {-> layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $points] {
            dict lappend sources $net [list $layer $x $y]
        }
    }
}
close $handle
if {[dict size $sources] == 0} {
    stop "$config_file gives no power sources"
}

# Supply of the power corner: the [power] table's, else the typical one
set power_corner ""
set corners {}
set files [list $config_file]
while {[llength $files] > 0} {
    set files [lassign $files file]
    set handle [open $file]
    set table ""
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*\[+\s*([\w.]+)\s*\]+} $line -> table]} {
            continue
        }
        if {$table eq "" && [regexp {^\s*include\s*=\s*"([^"]+)"} $line -> included]} {
            lappend files [file join $root $included]
        } elseif {$table eq "power" && [regexp {^\s*corner\s*=\s*"([^"]+)"} $line -> name]} {
            set power_corner $name
        } elseif {$table eq "corner" && [regexp {^\s*name\s*=\s*"([^"]+)"} $line -> name]} {
            set corner_name $name
        } elseif {$table eq "corner" && [regexp {^\s*role\s*=\s*"typical"} $line]} {
            lappend corners $corner_name
        }
    }
    close $handle
}
if {$power_corner eq ""} {
    if {[llength $corners] != 1} {
        stop "the configuration names [llength $corners] typical corners and no power corner"
    }
    set power_corner [lindex $corners 0]
}
set liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$power_corner.lib
if {![file readable $liberty]} {
    stop "$liberty is missing"
}
set handle [open $liberty]
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} [read $handle] -> supply]} {
    stop "$liberty gives no nom_voltage"
}
close $handle

# DC current limits: mA per um of width on metal, mA per cut on vias
set limits {}
set handle [open $tech_lef]
set layer ""
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    } elseif {$layer ne "" && [regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
        dict set limits $layer $value
    }
}
close $handle

read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Shapes are indexed in square bins of this size, in um
set bin 20.0
proc bins {x0 y0 x1 y1} {
    global bin
    set keys {}
    for {set i [expr {int(floor($x0 / $bin))}]} {$i <= int(floor($x1 / $bin))} {incr i} {
        for {set j [expr {int(floor($y0 / $bin))}]} {$j <= int(floor($y1 / $bin))} {incr j} {
            lappend keys $i,$j
        }
    }
    return $keys
}
proc bin_of {x y} {
    global bin
    return [expr {int(floor($x / $bin))}],[expr {int(floor($y / $bin))}]
}

# Width of the metal under a straight segment: the narrowest of the shapes
# that together cover it, since abutting pad cells split one rail into
# several pins. Empty if the shapes leave a gap.
proc segment_width {layer xa ya xb yb} {
    global wires
    set eps 0.005
    set horizontal [expr {abs($ya - $yb) < $eps}]
    if {$horizontal} {
        set low [expr {min($xa, $xb)}]
        set high [expr {max($xa, $xb)}]
    } else {
        set low [expr {min($ya, $yb)}]
        set high [expr {max($ya, $yb)}]
    }
    set spans {}
    set width ""
    foreach key [lsort -unique [bins [expr {min($xa, $xb)}] [expr {min($ya, $yb)}] [expr {max($xa, $xb)}] [expr {max($ya, $yb)}]]] {
        if {![dict exists $wires $layer,$key]} {
            continue
        }
        foreach shape [dict get $wires $layer,$key] {
            lassign $shape x0 y0 x1 y1
            if {$horizontal} {
                set inside [expr {$ya >= $y0 - $eps && $ya <= $y1 + $eps}]
                set span [list $x0 $x1]
                set across [expr {$y1 - $y0}]
            } else {
                set inside [expr {$xa >= $x0 - $eps && $xa <= $x1 + $eps}]
                set span [list $y0 $y1]
                set across [expr {$x1 - $x0}]
            }
            if {!$inside || [lindex $span 1] < $low - $eps || [lindex $span 0] > $high + $eps} {
                continue
            }
            if {$low == $high} {
                set across [expr {min($x1 - $x0, $y1 - $y0)}]
            }
            lappend spans $span
            if {$width eq "" || $across < $width} {
                set width $across
            }
        }
    }
    set reach $low
    foreach span [lsort -real -index 0 $spans] {
        lassign $span from to
        if {$from > $reach + $eps} {
            break
        }
        set reach [expr {max($reach, $to)}]
    }
    if {$reach < $high - $eps} {
        return ""
    }
    return $width
}

# Side of the die that an instance sits on
set die [$block getDieArea]
set die_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set die_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
proc side_of {x y} {
    global die_x die_y
    set dx [expr {$x - $die_x}]
    set dy [expr {$y - $die_y}]
    if {abs($dx) > abs($dy)} {
        return [expr {$dx < 0 ? "west" : "east"}]
    }
    return [expr {$dy < 0 ? "south" : "north"}]
}

# Pad cells, and the supply pads of each rail from the pad table
set io_cells {}
foreach inst [$block getInsts] {
    if {[string match PAD* [[$inst getMaster] getType]]} {
        set box [$inst getBBox]
        lappend io_cells [list [$inst getName] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
            [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
}
set supply_pads {}
set handle [open [file join $root flow pads.tsv]]
gets $handle
while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] lead side name cell signal
    if {[dict exists $sources $signal]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            stop "supply pad $name is not in the database"
        }
        set box [$inst getBBox]
        dict lappend supply_pads $signal [list $name $side \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
            [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
}
close $handle

# Each rail in turn
foreach net_name [dict keys $sources] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        stop "no net $net_name in the database"
    }
    set current_file [file join $signoff_out ir $net_name.current.csv]
    set voltage_file [file join $signoff_out ir $net_name.voltage.csv]
    foreach file [list $current_file $voltage_file] {
        if {![file readable $file]} {
            stop "$file is missing"
        }
    }

    # Static drop: the lowest pin of a supply, the highest of a ground
    set handle [open $voltage_file]
    set header [split [string trim [gets $handle]] ","]
    set column [lsearch -exact $header Voltage]
    if {$column < 0} {
        stop "$voltage_file: no Voltage column in [join $header ,]"
    }
    set ground [expr {[$net getSigType] eq "GROUND"}]
    set extreme ""
    set place ""
    while {[gets $handle line] >= 0} {
        if {$line eq ""} {
            continue
        }
        set fields [split $line ","]
        set volts [lindex $fields $column]
        if {[llength $fields] != [llength $header] || ![string is double -strict $volts]} {
            stop "$voltage_file: unreadable line '$line'"
        }
        if {$extreme eq "" || ($ground ? $volts > $extreme : $volts < $extreme)} {
            set extreme $volts
            set place $line
        }
    }
    close $handle
    if {$extreme eq ""} {
        stop "$voltage_file holds no voltages"
    }
    set drop [expr {$ground ? $extreme : $supply - $extreme}]
    set drop_pct [expr {100.0 * $drop / $supply}]
    puts [format "     %s: worst pin at %.4f V, the rail at %.2f V (%s)" $net_name $extreme [expr {$ground ? 0.0 : $supply}] $place]
    puts [format "FIGURE ir_drop_%s_pct %.2f" $net_name $drop_pct]
    if {$drop_pct > $drop_limit_pct} {
        fault [format "%s drops %.1f mV, %.2f%% of %.2f V, over %.0f%%" $net_name [expr {1000 * $drop}] $drop_pct $supply $drop_limit_pct]
    }

    # Wires and vias of the grid, and the supply pins of macros, pads and
    # bond pads
    set wires {}
    set vias {}
    set via_cuts {}
    set straps {}
    set rings {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set x0 [expr {[$box xMin] / $dbu}]
            set y0 [expr {[$box yMin] / $dbu}]
            set x1 [expr {[$box xMax] / $dbu}]
            set y1 [expr {[$box yMax] / $dbu}]
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL"} {
                    set params [$via getViaParams]
                    set cut [[$params getCutLayer] getName]
                    set count [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
                } else {
                    set count 0
                    foreach via_box [[$box getTechVia] getBoxes] {
                        if {[[$via_box getTechLayer] getType] eq "CUT"} {
                            set cut [[$via_box getTechLayer] getName]
                            incr count
                        }
                    }
                }
                set index [llength $via_cuts]
                lappend via_cuts [list $cut $count $x0 $y0 $x1 $y1]
                foreach key [bins $x0 $y0 $x1 $y1] {
                    dict lappend vias $cut,$key $index
                }
                continue
            }
            set layer [[$box getTechLayer] getName]
            foreach key [bins $x0 $y0 $x1 $y1] {
                dict lappend wires $layer,$key [list $x0 $y0 $x1 $y1]
            }
            if {[$box getWireShapeType] eq "RING"} {
                lappend rings [list $layer $x0 $y0 $x1 $y1]
            }
            foreach cell $io_cells {
                lassign $cell name cx0 cy0 cx1 cy1
                if {$x1 > $cx0 && $x0 < $cx1 && $y1 > $cy0 && $y0 < $cy1} {
                    lappend straps [list $name $layer $x0 $y0 $x1 $y1]
                }
            }
        }
    }
    set pad_pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isCore]} {
            continue
        }
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                continue
            }
            set x0 [expr {[$rect xMin] / $dbu}]
            set y0 [expr {[$rect yMin] / $dbu}]
            set x1 [expr {[$rect xMax] / $dbu}]
            set y1 [expr {[$rect yMax] / $dbu}]
            lappend pad_pins [list [$layer getName] $x0 $y0 $x1 $y1]
            foreach key [bins $x0 $y0 $x1 $y1] {
                dict lappend wires [$layer getName],$key [list $x0 $y0 $x1 $y1]
            }
        }
    }

    # Currents of the grid's segments and vias
    set handle [open $current_file]
    set header [split [string trim [gets $handle]] ","]
    if {$header ne {{Node0 Layer} {Node0 X location} {Node0 Y location} {Node1 Layer} {Node1 X location} {Node1 Y location} Current}} {
        stop "$current_file: unknown header [join $header ,]"
    }
    set rows 0
    set pin_rows 0
    set load_ma 0.0
    set over {}
    set unknown {}
    set worst_ratio 0.0
    set worst_place ""
    set layer_worst {}
    set via_current {}
    set near_sources {}
    while {[gets $handle line] >= 0} {
        if {$line eq ""} {
            continue
        }
        set fields [split $line ","]
        if {[llength $fields] != 7} {
            stop "$current_file: unreadable line '$line'"
        }
        lassign $fields layer_a xa ya layer_b xb yb current
        if {![string is double -strict $xa] || ![string is double -strict $ya] || ![string is double -strict $xb] ||
            ![string is double -strict $yb] || ![string is double -strict $current]} {
            stop "$current_file: unreadable line '$line'"
        }
        incr rows
        set milliamps [expr {abs($current) * 1000.0}]

        # Currents around each feed point
        set source_index 0
        foreach source [dict get $sources $net_name] {
            lassign $source source_layer sx sy
            foreach {node_layer nx ny} [list $layer_a $xa $ya $layer_b $xb $yb] {
                if {$node_layer eq $source_layer && abs($nx - $sx) < 20 && abs($ny - $sy) < 20} {
                    dict set near_sources $source_index "$nx $ny" \
                        [expr {([dict exists $near_sources $source_index "$nx $ny"] ? [dict get $near_sources $source_index "$nx $ny"] : 0.0) + $milliamps}]
                }
            }
            incr source_index
        }

        if {$layer_a eq $layer_b && abs($xa - $xb) > 0.0005 && abs($ya - $yb) > 0.0005} {
            # A slanted segment joins a cell's pin to its rail
            incr pin_rows
            set load_ma [expr {$load_ma + $milliamps}]
            continue
        } elseif {$layer_a eq $layer_b} {
            # Metal: skip what could not pass the limit even at minimum width
            set tech_layer [$tech findLayer $layer_a]
            if {$tech_layer eq "NULL"} {
                stop "$current_file: unknown layer $layer_a"
            }
            if {![dict exists $limits $layer_a]} {
                stop "$tech_lef gives no DCCURRENTDENSITY for $layer_a"
            }
            set limit [dict get $limits $layer_a]
            if {$milliamps <= $limit * [$tech_layer getWidth] / $dbu} {
                continue
            }
            set width [segment_width $layer_a $xa $ya $xb $yb]
            if {$width eq ""} {
                lappend unknown "$layer_a ($xa, $ya) to ($xb, $yb), [format %.3f $milliamps] mA"
                continue
            }
            set ratio [expr {$milliamps / ($limit * $width)}]
            set place [format "%s %.2f um wide from (%s, %s) to (%s, %s): %.3f mA, %.1f%% of its limit" \
                $layer_a $width $xa $ya $xb $yb $milliamps [expr {100 * $ratio}]]
        } else {
            # Via: the current of every segment through one via array adds up
            set lower [$tech findLayer $layer_a]
            set upper [$tech findLayer $layer_b]
            if {$lower eq "NULL" || $upper eq "NULL"} {
                stop "$current_file: unknown layers $layer_a and $layer_b"
            }
            if {[$lower getRoutingLevel] > [$upper getRoutingLevel]} {
                lassign [list $lower $upper] upper lower
            }
            set cut [$lower getUpperLayer]
            if {$cut eq "NULL" || [$cut getUpperLayer] ne $upper} {
                stop "$current_file: $layer_a and $layer_b are not neighbours"
            }
            set cut [$cut getName]
            if {![dict exists $limits $cut]} {
                stop "$tech_lef gives no DCCURRENTDENSITY for $cut"
            }
            set found ""
            set eps 0.5
            foreach {nx ny} [list $xa $ya $xb $yb] {
                set key $cut,[bin_of $nx $ny]
                foreach index [expr {[dict exists $vias $key] ? [dict get $vias $key] : {}}] {
                    lassign [lindex $via_cuts $index] - - x0 y0 x1 y1
                    if {$nx >= $x0 - $eps && $nx <= $x1 + $eps && $ny >= $y0 - $eps && $ny <= $y1 + $eps} {
                        set found $index
                        break
                    }
                }
                if {$found ne ""} {
                    break
                }
            }
            if {$found eq ""} {
                if {$milliamps > [dict get $limits $cut]} {
                    lappend unknown "$cut at ($xa, $ya), [format %.3f $milliamps] mA"
                }
                continue
            }
            dict set via_current $found [expr {([dict exists $via_current $found] ? [dict get $via_current $found] : 0.0) + $milliamps}]
            continue
        }
        if {$ratio > $worst_ratio} {
            set worst_ratio $ratio
            set worst_place $place
        }
        if {![dict exists $layer_worst $layer_a] || $ratio > [dict get $layer_worst $layer_a]} {
            dict set layer_worst $layer_a $ratio
        }
        if {$ratio > 1.0} {
            lappend over $place
        }
    }
    close $handle
    if {$rows == 0} {
        stop "$current_file holds no segments"
    }
    dict for {index milliamps} $via_current {
        lassign [lindex $via_cuts $index] cut count x0 y0 x1 y1
        set ratio [expr {$milliamps / $count / [dict get $limits $cut]}]
        set place [format "%s array of %d cuts at (%.2f, %.2f): %.3f mA, %.1f%% of its limit" \
            $cut $count [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $milliamps [expr {100 * $ratio}]]
        if {$ratio > $worst_ratio} {
            set worst_ratio $ratio
            set worst_place $place
        }
        if {![dict exists $layer_worst $cut] || $ratio > [dict get $layer_worst $cut]} {
            dict set layer_worst $cut $ratio
        }
        if {$ratio > 1.0} {
            lappend over $place
        }
    }
    puts "     $net_name: $rows segments and vias, of them $pin_rows joining cell pins to rails, [dict size $via_current] via arrays"
    if {$worst_place ne ""} {
        puts "     $net_name: densest $worst_place"
    }
    foreach layer [lsort [dict keys $layer_worst]] {
        puts [format "     %s %-9s at most %5.1f%% of its limit" $net_name $layer [expr {100 * [dict get $layer_worst $layer]}]]
    }
    puts [format "FIGURE current_density_%s_pct %.1f" $net_name [expr {100 * $worst_ratio}]]
    foreach place [lrange $over 0 9] {
        fault "$net_name: $place"
    }
    if {[llength $over] > 10} {
        fault "$net_name: [expr {[llength $over] - 10}] more segments or vias over their limit"
    }
    foreach place [lrange $unknown 0 9] {
        fault "$net_name: no shape of the net carries $place"
    }
    if {[llength $unknown] > 10} {
        fault "$net_name: [expr {[llength $unknown] - 10}] more segments or vias on no shape of the net"
    }

    # Pad connections. Each feed point stands for the nearest supply pad
    # of the rail, whose current reaches the core ring over the straps
    # that the grid draws into the pad cells of that side. All of it is put
    # on the straps and vias of the pad cell nearest the pad, which is
    # pessimistic where the pad ring shares it out.
    set sites {}
    foreach strap $straps {
        lassign $strap name layer x0 y0 x1 y1
        dict lappend sites $name [lrange $strap 1 end]
    }
    set fed 0.0
    set source_index 0
    foreach source [dict get $sources $net_name] {
        lassign $source source_layer sx sy
        set label "$net_name feed at ($sx, $sy)"

        # Its pad: the feed must lie on the ring, opposite the pad
        set pad ""
        foreach candidate [dict get $supply_pads $net_name] {
            lassign $candidate name side px py
            set distance [expr {hypot($px - $sx, $py - $sy)}]
            if {$pad eq "" || $distance < $pad_distance} {
                set pad $candidate
                set pad_distance $distance
            }
        }
        lassign $pad pad_name pad_side px py px0 py0 px1 py1
        if {$pad_side in {west east} ? $sy < $py0 || $sy > $py1 : $sx < $px0 || $sx > $px1} {
            fault "$label is not opposite its nearest supply pad $pad_name"
        }
        set on_ring 0
        foreach ring $rings {
            lassign $ring layer x0 y0 x1 y1
            if {$layer eq $source_layer && $sx >= $x0 && $sx <= $x1 && $sy >= $y0 && $sy <= $y1} {
                set on_ring 1
            }
        }
        if {!$on_ring} {
            fault "$label lies on no ring of $net_name on $source_layer"
        }

        # Current of the feed: the node nearest the point, whose segments
        # all carry current away from it. The solver's nodes on a strap or
        # ring lie at its via arrays, 5.88 um apart, so the nearest can be
        # up to 2.94 um away; on run 21 they were 1.38 to 2.02 um from five
        # of the ten points, which a 1 um search missed. Sign-off feeds each
        # point over a 30 um box, which can hold more than one node, so the
        # nearest node's current may be only a part of the pad's.
        set nearest ""
        set milliamps ""
        if {[dict exists $near_sources $source_index]} {
            dict for {node value} [dict get $near_sources $source_index] {
                lassign $node nx ny
                set distance [expr {hypot($nx - $sx, $ny - $sy)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                    set milliamps $value
                }
            }
        }
        incr source_index
        if {$milliamps eq "" || $nearest > 3.0} {
            fault "$label: no node of $source_layer within 3 um in $current_file"
            continue
        }
        set fed [expr {$fed + $milliamps}]

        # The nearest pad cell of the pad's side with straps
        set site ""
        foreach cell $io_cells {
            lassign $cell name cx0 cy0 cx1 cy1
            set cx [expr {($cx0 + $cx1) / 2}]
            set cy [expr {($cy0 + $cy1) / 2}]
            if {![dict exists $sites $name] || [side_of $cx $cy] ne $pad_side} {
                continue
            }
            set distance [expr {hypot($cx - $px, $cy - $py)}]
            if {$site eq "" || $distance < $site_distance} {
                set site $cell
                set site_distance $distance
            }
        }
        if {$site eq ""} {
            fault [format "%s (%s, %.1f mA): no strap of %s joins the core ring to the pads on the %s side" \
                $label $pad_name $milliamps $net_name $pad_side]
            continue
        }

        # Capacity of its straps, and of the via arrays at either end
        lassign $site site_name cx0 cy0 cx1 cy1
        set strap_capacity 0.0
        set pad_end 0.0
        set ring_end 0.0
        foreach strap [dict get $sites $site_name] {
            lassign $strap layer x0 y0 x1 y1
            set width [expr {$pad_side in {west east} ? $y1 - $y0 : $x1 - $x0}]
            set strap_capacity [expr {$strap_capacity + $width * [dict get $limits $layer]}]
            set strap_layer [$tech findLayer $layer]
            set joining [list [[$strap_layer getLowerLayer] getName]]
            if {[$strap_layer getUpperLayer] ne "NULL"} {
                lappend joining [[$strap_layer getUpperLayer] getName]
            }
            foreach via $via_cuts {
                lassign $via cut count vx0 vy0 vx1 vy1
                if {$cut ni $joining || $vx1 <= $x0 || $vx0 >= $x1 || $vy1 <= $y0 || $vy0 >= $y1} {
                    continue
                }
                set capacity [expr {$count * [dict get $limits $cut]}]
                if {$vx0 >= $cx0 && $vx1 <= $cx1 && $vy0 >= $cy0 && $vy1 <= $cy1} {
                    set pad_end [expr {$pad_end + $capacity}]
                } else {
                    set ring_end [expr {$ring_end + $capacity}]
                }
            }
        }
        # An end without vias counts only where the strap runs on into a pad
        # pin or a ring line of its own layer, as one piece of metal.
        foreach strap [dict get $sites $site_name] {
            lassign $strap layer x0 y0 x1 y1
            if {$pad_end == 0.0} {
                foreach pin $pad_pins {
                    lassign $pin pin_layer px0 py0 px1 py1
                    if {$pin_layer eq $layer && $px1 > $x0 && $px0 < $x1 && $py1 > $y0 && $py0 < $y1 &&
                        $px0 >= $cx0 && $px1 <= $cx1 && $py0 >= $cy0 && $py1 <= $cy1} {
                        set pad_end $strap_capacity
                    }
                }
            }
            if {$ring_end == 0.0} {
                foreach ring $rings {
                    lassign $ring ring_layer rx0 ry0 rx1 ry1
                    if {$ring_layer eq $layer && $rx1 > $x0 && $rx0 < $x1 && $ry1 > $y0 && $ry0 < $y1} {
                        set ring_end $strap_capacity
                    }
                }
            }
        }
        # Each pad's straps are held to the rail's whole load current, the
        # case of one pad feeding the core alone. That current is the sum
        # over the segments that join cell pins to the rails: 173.1 mA on
        # VDD of run 21, where sign-off's 110.1 mW make 92 mA at 1.2 V, so
        # the sum counts some current twice and serves as a bound. The
        # node's own reading is printed too: sign-off feeds each point over
        # a 30 um box, and where that box holds several nodes the nearest
        # one carries only a part of the pad's current (run 21: 29.2 mA over
        # VDD's five points).
        set capacity [expr {min($strap_capacity, $pad_end, $ring_end)}]
        set note [format "%s (%s, %.1f mA at its node, %.1f mA drawn by the rail) through the straps at %s: %.0f mA on the straps, %.0f and %.0f mA on the vias" \
            $label $pad_name $milliamps $load_ma $site_name $strap_capacity $pad_end $ring_end]
        if {max($load_ma, $milliamps) > $capacity} {
            fault $note
        } else {
            puts "     $note"
        }
    }
    puts [format "     %s: the feed points' nodes carry %.1f mA in all, the rail's cells draw %.1f mA" $net_name $fed $load_ma]
    puts [format "FIGURE rail_current_%s_ma %.1f" $net_name $load_ma]
    if {$load_ma <= 0.0} {
        fault "$net_name: no cell current in $current_file"
    }
}

if {$faults > 0} {
    puts "check_supply: FAIL, $faults faults"
    exit 1
}
puts "check_supply: PASS"
