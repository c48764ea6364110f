# Free spots for single cells
#
# A site grid of the rows with every placed cell marked, and a search for
# the nearest free spot to a point that keeps a cell out of the macros, the
# blockages and the regions other than its own. Used for the SRAM diodes
# (sram_diodes.tcl) and the clock buffers that legalization carried away
# from their sinks (clock_repair.tcl). A cell put on such a spot is legal,
# and the detailed placer leaves it there.

# Site grid, free rows and occupancy of every placed cell
proc spot_grid {block} {
    array unset ::spot_occupied
    set ::spot_row_spans [dict create]
    set ::spot_row_orient [dict create]
    set ::spot_allowed [dict create]
    set rows [$block getRows]
    set site [[lindex $rows 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set x_origin ""
    set y_origin ""
    foreach row $rows {
        set box [$row getBBox]
        if {$x_origin eq "" || [$box xMin] < $x_origin} {
            set x_origin [$box xMin]
        }
        if {$y_origin eq "" || [$box yMin] < $y_origin} {
            set y_origin [$box yMin]
        }
    }
    set ::spot_grid [list $x_origin $y_origin $site_width $row_height]
    foreach row $rows {
        set box [$row getBBox]
        set index [expr {([$box yMin] - $y_origin) / $row_height}]
        dict lappend ::spot_row_spans $index \
            [list [expr {([$box xMin] - $x_origin) / $site_width}] [expr {([$box xMax] - $x_origin) / $site_width}]]
        dict set ::spot_row_orient $index [$row getOrient]
    }
    # Boxes a diode must stay out of (macros and blockages) and the regions
    set ::spot_keepouts {}
    set ::spot_regions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend ::spot_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        set box [$blockage getBBox]
        lappend ::spot_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend ::spot_regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$region getName]]
        }
    }
    set marked 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isCore] || [$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        spot_mark [$inst getBBox]
        incr marked
    }
    return $marked
}

proc spot_mark {box} {
    lassign $::spot_grid x_origin y_origin site_width row_height
    set r0 [expr {int(floor(double([$box yMin] - $y_origin) / $row_height))}]
    set r1 [expr {int(ceil(double([$box yMax] - $y_origin) / $row_height)) - 1}]
    set s0 [expr {int(floor(double([$box xMin] - $x_origin) / $site_width))}]
    set s1 [expr {int(ceil(double([$box xMax] - $x_origin) / $site_width)) - 1}]
    for {set r $r0} {$r <= $r1} {incr r} {
        for {set s $s0} {$s <= $s1} {incr s} {
            set ::spot_occupied($r,$s) 1
        }
    }
}

# Site spans of row r where a cell of the named region ("" for none) may go:
# inside a row, clear of macros and blockages, and inside its own region or
# outside every region.
proc spot_allowed {r region} {
    if {[dict exists $::spot_allowed "$r $region"]} {
        return [dict get $::spot_allowed "$r $region"]
    }
    lassign $::spot_grid x_origin y_origin site_width row_height
    set y0 [expr {$y_origin + $r * $row_height}]
    set y1 [expr {$y0 + $row_height}]
    set spans {}
    if {[dict exists $::spot_row_spans $r]} {
        set spans [dict get $::spot_row_spans $r]
    }
    set cuts {}
    foreach box $::spot_keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$by0 < $y1 && $by1 > $y0} {
            lappend cuts [list $bx0 $bx1]
        }
    }
    set inside ""
    foreach box $::spot_regions {
        lassign $box bx0 by0 bx1 by1 name
        if {!($by0 < $y1 && $by1 > $y0)} {
            continue
        }
        if {$name eq $region} {
            set inside [list $bx0 $bx1]
        } else {
            lappend cuts [list $bx0 $bx1]
        }
    }
    if {$region ne ""} {
        if {$inside eq ""} {
            dict set ::spot_allowed "$r $region" {}
            return {}
        }
        lassign $inside ix0 ix1
        set clipped {}
        foreach span $spans {
            lassign $span a b
            set a [expr {max($a, int(ceil(double($ix0 - $x_origin) / $site_width)))}]
            set b [expr {min($b, int(floor(double($ix1 - $x_origin) / $site_width)))}]
            if {$a < $b} {
                lappend clipped [list $a $b]
            }
        }
        set spans $clipped
    }
    foreach cut $cuts {
        lassign $cut cx0 cx1
        set c0 [expr {int(floor(double($cx0 - $x_origin) / $site_width))}]
        set c1 [expr {int(ceil(double($cx1 - $x_origin) / $site_width))}]
        set next {}
        foreach span $spans {
            lassign $span a b
            if {$c1 <= $a || $c0 >= $b} {
                lappend next $span
                continue
            }
            if {$c0 > $a} {
                lappend next [list $a $c0]
            }
            if {$c1 < $b} {
                lappend next [list $c1 $b]
            }
        }
        set spans $next
    }
    dict set ::spot_allowed "$r $region" $spans
    return $spans
}

proc spot_fits {r s width region} {
    set fits 0
    foreach span [spot_allowed $r $region] {
        lassign $span a b
        if {$s >= $a && $s + $width <= $b} {
            set fits 1
            break
        }
    }
    if {!$fits} {
        return 0
    }
    for {set i 0} {$i < $width} {incr i} {
        if {[info exists ::spot_occupied($r,[expr {$s + $i}])]} {
            return 0
        }
    }
    return 1
}

# Nearest free spot to (x, y) in dbu for a cell of width sites, searching
# rows in the direction given (1 up, -1 down, 0 both) up to max_rows away
# and max_sites along each row. Returns {row site} or {}.
proc free_spot {x y width region direction max_rows max_sites} {
    lassign $::spot_grid x_origin y_origin site_width row_height
    set r0 [expr {int(floor(double($y - $y_origin) / $row_height))}]
    set s0 [expr {int(round(double($x - $x_origin) / $site_width - $width / 2.0))}]
    set best {}
    set best_cost ""
    for {set dr 0} {$dr <= $max_rows} {incr dr} {
        set row_cost [expr {$dr * $row_height}]
        if {$best_cost ne "" && $row_cost >= $best_cost} {
            break
        }
        if {$direction == 0 && $dr > 0} {
            set candidates [list [expr {$r0 + $dr}] [expr {$r0 - $dr}]]
        } else {
            set candidates [list [expr {$r0 + $direction * $dr}]]
        }
        foreach r $candidates {
            for {set ds 0} {$ds <= $max_sites} {incr ds} {
                set cost [expr {$row_cost + $ds * $site_width}]
                if {$best_cost ne "" && $cost >= $best_cost} {
                    break
                }
                foreach s [lsort -unique [list [expr {$s0 + $ds}] [expr {$s0 - $ds}]]] {
                    if {[spot_fits $r $s $width $region]} {
                        set best [list $r $s]
                        set best_cost $cost
                        break
                    }
                }
            }
        }
    }
    return $best
}

# Region box containing the point, by name, or "" for none
proc spot_region_at {x y} {
    foreach box $::spot_regions {
        lassign $box x0 y0 x1 y1 name
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $name
        }
    }
    return ""
}

# Nearest free spot to (x, y) outside the regions or in any region within
# twelve rows (a cell put there joins that region's group). Returns
# {row site region} or {}.
proc best_spot {x y width direction max_rows max_sites} {
    lassign $::spot_grid x_origin y_origin site_width row_height
    set names [list ""]
    foreach box $::spot_regions {
        lassign $box bx0 by0 bx1 by1 name
        set gap_x [expr {max(0, max($bx0 - $x, $x - $bx1))}]
        set gap_y [expr {max(0, max($by0 - $y, $y - $by1))}]
        if {$gap_x + $gap_y <= 12 * $row_height && [lsearch -exact $names $name] < 0} {
            lappend names $name
        }
    }
    set best {}
    set best_cost ""
    foreach name $names {
        set found [free_spot $x $y $width $name $direction $max_rows $max_sites]
        if {$found eq ""} {
            continue
        }
        lassign $found r s
        set cost [expr {abs($y_origin + $r * $row_height - $y) + abs($x_origin + $s * $site_width - $x)}]
        if {$best_cost eq "" || $cost < $best_cost} {
            set best_cost $cost
            set best [list $r $s $name]
        }
    }
    return $best
}

# Moves inst to the free spot nearest (x, y) (best_spot), joining the
# group of the region there and leaving its own. Returns the distance moved
# in dbu, or -1 when no spot was found.
proc move_to_spot {block inst x y max_rows max_sites} {
    lassign $::spot_grid x_origin y_origin site_width row_height
    set master [$inst getMaster]
    set width [expr {([$master getWidth] + $site_width - 1) / $site_width}]
    set spot [best_spot $x $y $width 0 $max_rows $max_sites]
    if {$spot eq ""} {
        return -1
    }
    lassign $spot r s region
    lassign [$inst getLocation] old_x old_y
    set new_x [expr {$x_origin + $s * $site_width}]
    set new_y [expr {$y_origin + $r * $row_height}]
    $inst setOrient [dict get $::spot_row_orient $r]
    $inst setLocation $new_x $new_y
    spot_mark [$inst getBBox]
    set old_group [$inst getGroup]
    set new_group [expr {$region eq "" ? "NULL" : [$block findGroup $region]}]
    if {$old_group ne $new_group} {
        if {$old_group ne "NULL"} {
            $old_group removeInst $inst
        }
        if {$new_group ne "NULL"} {
            $new_group addInst $inst
        }
    }
    return [expr {abs($new_x - $old_x) + abs($new_y - $old_y)}]
}
