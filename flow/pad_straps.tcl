# Pad straps
#
# The pad ring carries the core supplies on rails that run parallel to the
# core ring. pdngen's pad connection (-connect_to_pads) reaches them only on
# the west and east sides, where its TopMetal2 straps cross the TopMetal1
# rails, so it is not used. Every core supply pad gets one strap of its own
# instead, and the other pad cells take their supply along the rails. The
# straps are drawn after pdngen, from the grid check that follows it. Drawn
# before it, a strap makes pdngen cut the ring around it and drop the pieces
# left between two straps as floating.
#
# VDD is the outer ring. Its strap runs on TopMetal2 from the pad's
# TopMetal2 pin, over the pad ring's VSS rail. The VSS strap starts on the
# pad's inner TopMetal1 rail and crosses the VDD ring on the top metal that
# the ring does not use on that side.
#
# A pad carries about 35 mA (0.2 W at 1.2 V over five pairs). A 26 um
# strap takes 390 mA on TopMetal1 and 416 mA on TopMetal2 at the kit's DC
# limits, so one pad could carry the whole core. Each strap keeps 5 um from
# the other net's grid, the TopMetal2 wide-line space, and shifts along the
# pad to find that room.
#
# Metal wider than 30 um needs slits (the kit's Slt.c rules, in its extra
# rules). A strap joined to a grid stripe below grows by up to 2 um (see
# below): run 19's 30 um strap from a west VDD pad became 30.02 um wide and
# broke Slt.c.TM2. At 26 um a joined strap stays under 28 um.
set ::pad_strap_width 26.0
set ::pad_strap_space 5.0

proc side_of_core {x0 y0 x1 y1} {
    set core [[ord::get_db_block] getCoreArea]
    if {$y0 >= [$core yMax]} {
        return north
    } elseif {$y1 <= [$core yMin]} {
        return south
    } elseif {$x1 <= [$core xMin]} {
        return west
    } elseif {$x0 >= [$core xMax]} {
        return east
    }
    return ""
}

# A box as a span along the side and a span outward from the core edge
proc to_side {side x0 y0 x1 y1} {
    set core [[ord::get_db_block] getCoreArea]
    switch $side {
        north { return [list $x0 $x1 [expr {$y0 - [$core yMax]}] [expr {$y1 - [$core yMax]}]] }
        south { return [list $x0 $x1 [expr {[$core yMin] - $y1}] [expr {[$core yMin] - $y0}]] }
        east { return [list $y0 $y1 [expr {$x0 - [$core xMax]}] [expr {$x1 - [$core xMax]}]] }
        west { return [list $y0 $y1 [expr {[$core xMin] - $x1}] [expr {[$core xMin] - $x0}]] }
    }
}

proc from_side {side along_low along_high out_low out_high} {
    set core [[ord::get_db_block] getCoreArea]
    switch $side {
        north { return [list $along_low [expr {[$core yMax] + $out_low}] $along_high [expr {[$core yMax] + $out_high}]] }
        south { return [list $along_low [expr {[$core yMin] - $out_high}] $along_high [expr {[$core yMin] - $out_low}]] }
        east { return [list [expr {[$core xMax] + $out_low}] $along_low [expr {[$core xMax] + $out_high}] $along_high] }
        west { return [list [expr {[$core xMin] - $out_high}] $along_low [expr {[$core xMin] - $out_low}] $along_high] }
    }
}

# Grid shapes of a net on the two top metals that leave the core, vias included
proc top_metal_shapes {net} {
    set tech [ord::get_db_tech]
    set top_layers [list [$tech findLayer TopMetal1] [$tech findLayer TopMetal2]]
    set core [[ord::get_db_block] getCoreArea]
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} {
                continue
            }
            if {[$box isVia]} {
                set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
                set layers [list [$via getBottomLayer] [$via getTopLayer]]
            } else {
                set layers [list [$box getTechLayer]]
            }
            foreach layer $layers {
                if {$layer in $top_layers} {
                    lappend shapes [list $layer [$box getWireShapeType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $shapes
}

# TopVia2 array over the overlap of two boxes, from the kit's via rule
proc add_top_via {swire x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set rule [$tech findViaGenerateRule viagen67]
    for {set i 0} {$i < [$rule getViaLayerRuleCount]} {incr i} {
        set layer_rule [$rule getViaLayerRule $i]
        set layer [$layer_rule getLayer]
        if {[$layer getType] eq "CUT"} {
            set cut_layer $layer
            set cut [[$layer_rule getRect] dx]
            set pitch [lindex [$layer_rule getSpacing] 0]
        } elseif {[$layer getName] eq "TopMetal1"} {
            set bottom_layer $layer
            set bottom_enclosure [lindex [$layer_rule getEnclosure] 0]
        } else {
            set top_layer $layer
            set top_enclosure [lindex [$layer_rule getEnclosure] 0]
        }
    }
    set enclosure [expr {max($bottom_enclosure, $top_enclosure)}]

    # Keep clear of the net's own TopVia2 arrays: where pdngen already has
    # one (a ring corner beside the blocked square), two arrays overlapped
    # into wide cuts and broke TV2.a and TV2.b (run 16)
    set space [expr {$pitch - $cut}]
    set net [$swire getNet]
    foreach other [$net getSWires] {
        foreach sbox [$other getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [expr {[$sbox getBlockVia] ne "NULL" ? [$sbox getBlockVia] : [$sbox getTechVia]}]
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            if {$layers ne {TopMetal1 TopMetal2}} {
                continue
            }
            set bx0 [expr {[$sbox xMin] - $space}]
            set by0 [expr {[$sbox yMin] - $space}]
            set bx1 [expr {[$sbox xMax] + $space}]
            set by1 [expr {[$sbox yMax] + $space}]
            if {$bx0 >= $x1 || $bx1 <= $x0 || $by0 >= $y1 || $by1 <= $y0} {
                continue
            }
            # the largest part of the box beside the array
            set best ""
            foreach part [list [list $x0 $y0 [expr {min($x1, $bx0)}] $y1] [list [expr {max($x0, $bx1)}] $y0 $x1 $y1] \
                              [list $x0 $y0 $x1 [expr {min($y1, $by0)}]] [list $x0 [expr {max($y0, $by1)}] $x1 $y1]] {
                lassign $part px0 py0 px1 py1
                set area [expr {max(0, $px1 - $px0) * max(0, $py1 - $py0)}]
                if {$best eq "" || $area > [lindex $best 0]} {
                    set best [list $area {*}$part]
                }
            }
            lassign $best - x0 y0 x1 y1
        }
    }
    if {$x1 - $x0 < 2 * $enclosure + $cut || $y1 - $y0 < 2 * $enclosure + $cut} {
        return 0
    }
    set columns [expr {($x1 - $x0 - 2 * $enclosure - $cut) / $pitch + 1}]
    set rows [expr {($y1 - $y0 - 2 * $enclosure - $cut) / $pitch + 1}]
    set name "pad_strap_via_${columns}x${rows}"
    set via [$block findVia $name]
    if {$via eq "NULL"} {
        set params [odb::dbViaParams]
        $params setCutLayer $cut_layer
        $params setBottomLayer $bottom_layer
        $params setTopLayer $top_layer
        $params setXCutSize $cut
        $params setYCutSize $cut
        $params setXCutSpacing [expr {$pitch - $cut}]
        $params setYCutSpacing [expr {$pitch - $cut}]
        $params setXBottomEnclosure $bottom_enclosure
        $params setYBottomEnclosure $bottom_enclosure
        $params setXTopEnclosure $top_enclosure
        $params setYTopEnclosure $top_enclosure
        $params setNumCutCols $columns
        $params setNumCutRows $rows
        set via [odb::dbVia_create $block $name]
        $via setViaGenerateRule $rule
        $via setViaParams $params
    }
    odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
    return [expr {$rows * $columns}]
}

proc add_pad_straps {args} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set width [expr {round($::pad_strap_width * $dbu)}]
    set space [expr {round($::pad_strap_space * $dbu)}]
    set top_metal1 [$tech findLayer TopMetal1]
    set top_metal2 [$tech findLayer TopMetal2]
    set shapes [dict create]
    foreach name {VDD VSS} {
        dict set shapes $name [top_metal_shapes [$block findNet $name]]
    }

    set supply_pins {sg13g2_IOPadVdd vdd sg13g2_IOPadVss vss}
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $supply_pins $master]} {
            continue
        }
        set pad [$inst getName]
        set iterm [$inst findITerm [dict get $supply_pins $master]]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            utl::error FLW 983 "supply pad $pad is not on VDD or VSS"
        }
        set net_name [$net getName]
        set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
        set box [$inst getBBox]
        set side [side_of_core [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$side eq ""} {
            utl::error FLW 984 "supply pad $pad overlaps the core"
        }
        set ring_layer [expr {$side in {north south} ? $top_metal2 : $top_metal1}]
        if {$net_name eq "VDD"} {
            set strap_layer $top_metal2
        } else {
            set strap_layer [expr {$ring_layer eq $top_metal1 ? $top_metal2 : $top_metal1}]
        }
        lassign [to_side $side [$box xMin] [$box yMin] [$box xMax] [$box yMax]] pad_low pad_high pad_inner pad_outer
        set pad_middle [expr {($pad_inner + $pad_outer) / 2}]

        # Landing: a pin in the core-side half of the pad, on the strap's
        # layer where the pad has one there, else the one nearest the core
        set landing ""
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {$layer ne $top_metal1 && $layer ne $top_metal2} {
                continue
            }
            lassign [to_side $side [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] low high out_low out_high
            if {$out_high > $pad_middle || $high - $low < $width} {
                continue
            }
            set rank [list [expr {$layer eq $strap_layer ? 0 : 1}] $out_low]
            if {$landing eq "" || [lindex $rank 0] < [lindex $landing 0 0] ||
                ([lindex $rank 0] == [lindex $landing 0 0] && $out_low < [lindex $landing 0 1])} {
                set landing [list $rank $layer $low $high $out_low $out_high]
            }
        }
        if {$landing eq ""} {
            utl::error FLW 985 "supply pad $pad has no top metal pin $::pad_strap_width um wide on its core side"
        }
        lassign $landing rank landing_layer landing_low landing_high landing_inner landing_outer

        # Ring: the net's ring line on this side, between the pad and the core
        set ring ""
        foreach shape [dict get $shapes $net_name] {
            lassign $shape layer type x0 y0 x1 y1
            if {$type ne "RING" || $layer ne $ring_layer || [side_of_core $x0 $y0 $x1 $y1] ne $side} {
                continue
            }
            lassign [to_side $side $x0 $y0 $x1 $y1] low high out_low out_high
            if {$low <= $landing_low && $high >= $landing_high && $out_high <= $pad_inner} {
                set ring [list $out_low $out_high]
            }
        }
        if {$ring eq ""} {
            utl::error FLW 986 "no $net_name ring on [$ring_layer getName] between $pad and the core"
        }
        lassign $ring ring_inner ring_outer

        # Room along the pad, clear of the other net on the strap's layer
        set blocked {}
        foreach shape [dict get $shapes $other] {
            lassign $shape layer type x0 y0 x1 y1
            if {$layer ne $strap_layer} {
                continue
            }
            lassign [to_side $side $x0 $y0 $x1 $y1] low high out_low out_high
            if {$out_high > $ring_inner - $space && $out_low < $landing_outer + $space} {
                lappend blocked [list [expr {$low - $space}] [expr {$high + $space}]]
            }
        }
        set centre [expr {($pad_low + $pad_high) / 2}]
        set candidates [list [expr {$centre - $width / 2}] $landing_low [expr {$landing_high - $width}]]
        foreach span $blocked {
            lappend candidates [lindex $span 1] [expr {[lindex $span 0] - $width}]
        }
        set strap_low ""
        foreach start $candidates {
            if {$start < $landing_low || $start + $width > $landing_high} {
                continue
            }
            set clear 1
            foreach span $blocked {
                if {$start < [lindex $span 1] && $start + $width > [lindex $span 0]} {
                    set clear 0
                }
            }
            set offset [expr {abs($start + $width / 2 - $centre)}]
            if {$clear && ($strap_low eq "" || $offset < $best_offset)} {
                set strap_low $start
                set best_offset $offset
            }
        }
        if {$strap_low eq ""} {
            utl::error FLW 987 "no room for a $::pad_strap_width um strap from $pad, clear of $other"
        }

        # An edge closer than TopMetal2's 2 um spacing to the pin's edge
        # leaves a notch (TM2.b, 0.01 um on run 16): it takes the pin's edge
        set notch [expr {round(2.0 * $dbu)}]
        foreach start [list $landing_low [expr {$landing_high - $width}]] {
            if {$start == $strap_low || abs($start - $strap_low) >= $notch} {
                continue
            }
            set clear 1
            foreach span $blocked {
                if {$start < [lindex $span 1] && $start + $width > [lindex $span 0]} {
                    set clear 0
                }
            }
            if {$clear} {
                set strap_low $start
                break
            }
        }
        set strap_high [expr {$strap_low + $width}]

        # A stripe of the same net just beside the strap is joined to it, for
        # the same reason (a 0.02 um gap to a grid stripe on run 16)
        foreach shape [dict get $shapes $net_name] {
            lassign $shape layer type x0 y0 x1 y1
            if {$layer ne $strap_layer} {
                continue
            }
            lassign [to_side $side $x0 $y0 $x1 $y1] low high out_low out_high
            if {$out_high <= $ring_inner || $out_low >= $landing_outer} {
                continue
            }
            if {$high < $strap_low && $strap_low - $high < $notch} {
                set strap_low $high
            } elseif {$low > $strap_high && $low - $strap_high < $notch} {
                set strap_high $low
            }
        }

        # Strap and its vias
        set swire [odb::dbSWire_create $net ROUTED]
        lassign [from_side $side $strap_low $strap_high $ring_inner $landing_outer] x0 y0 x1 y1
        odb::dbSBox_create $swire $strap_layer $x0 $y0 $x1 $y1 STRIPE
        set cuts {}
        if {$ring_layer ne $strap_layer} {
            lappend cuts [add_top_via $swire {*}[from_side $side $strap_low $strap_high $ring_inner $ring_outer]]
        }
        if {$landing_layer ne $strap_layer} {
            lappend cuts [add_top_via $swire {*}[from_side $side $strap_low $strap_high $landing_inner $landing_outer]]
        }
        utl::info FLW 988 [format "%s strap from %s on %s, (%.2f, %.2f) to (%.2f, %.2f), TopVia2 cuts: %s" \
            $net_name $pad [$strap_layer getName] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
            [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {$cuts eq "" ? "none" : [join $cuts " and "]}]]
        incr count
    }
    if {$count == 0} {
        utl::error FLW 989 "no core supply pad found for the pad straps"
    }
}

add_pad_straps
