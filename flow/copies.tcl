# Copies of voted registers
#
# Returns {key copy} for a flip-flop that is one of three copies of a voted
# register, or an empty list. Copies of one register share the key. The
# copy bands hold whole units; in the single logic the copies are the
# tmr_reg flops, the generate loops over copies, the a/b/c synchronizers
# and the FIFO pointers.
proc copy_of {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^u_core/u_copy([0-2])/(.*)$} $name -> copy rest]} {
        return [list "u_copy/$rest" $copy]
    }
    if {[regexp {^u_core/u_decode_north([0-2])/(.*)$} $name -> copy rest]} {
        return [list "u_decode_north/$rest" $copy]
    }
    if {[regexp {^(.*/)copy([0-2])_q(.*)$} $name -> head copy tail]} {
        return [list "${head}copy_q$tail" $copy]
    }
    if {[regexp {^(.*/g_(?:reset|cross|core_reset|link_reset|pointer|toggle|enable))\[([0-2])\](.*)$} $name -> head copy tail]} {
        return [list "$head$tail" $copy]
    }
    if {[regexp {^(.*/u_(?:toggle|init)_sync)_([abc])(/.*)$} $name -> head letter tail]} {
        return [list "$head$tail" [string first $letter abc]]
    }
    if {[regexp {^(.*/(?:bist_enable_q|command_toggle_q))\[([0-2])\](.*)$} $name -> head copy tail]} {
        return [list "$head$tail" $copy]
    }
    # The FIFO pointers are arrays of three 4-bit copies, which synthesis
    # flattens into one 12-bit register with copy 0 in the top bits.
    if {[regexp {^(.*/u_(?:rx|tx)_fifo/(?:wr|rd)_gray_q)\[([0-9]+)\](.*)$} $name -> head index tail] && $index < 12} {
        return [list "$head\[[expr {$index % 4}]\]$tail" [expr {2 - $index / 4}]]
    }
    return {}
}

# Copies of the single logic, by key
proc single_copies {block} {
    set copies {}
    foreach inst [$block getInsts] {
        if {![string match "sg13g2_sdfrbpq_*" [[$inst getMaster] getName]]} {
            continue
        }
        set copy [copy_of [$inst getName]]
        if {$copy eq "" || [string match "u_copy/*" [lindex $copy 0]] || [string match "u_decode_north/*" [lindex $copy 0]]} {
            continue
        }
        dict lappend copies [lindex $copy 0] $inst
    }
    return $copies
}

# Smallest edge-to-edge distance between the cells of a list
proc cell_gap {insts} {
    set gap ""
    foreach a $insts {
        foreach b $insts {
            if {$a eq $b} {
                continue
            }
            set box_a [$a getBBox]
            set box_b [$b getBBox]
            set dx [expr {max(0, max([$box_a xMin] - [$box_b xMax], [$box_b xMin] - [$box_a xMax]))}]
            set dy [expr {max(0, max([$box_a yMin] - [$box_b yMax], [$box_b yMin] - [$box_a yMax]))}]
            set distance [expr {hypot($dx, $dy)}]
            if {$gap eq "" || $distance < $gap} {
                set gap $distance
            }
        }
    }
    return $gap
}

# Free spot for a cell: inside a row and clear of the macros. The blocked
# square has no rows. A cell of a group stays inside its region.
proc open_spot {block x y width {group NULL}} {
    set inside 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x + $width <= [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            set inside 1
            break
        }
    }
    if {!$inside} {
        return 0
    }
    if {![info exists ::macro_boxes]} {
        set ::macro_boxes {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] eq "BLOCK"} {
                set box [$inst getBBox]
                lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x + $width > $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 0
        }
    }

    # The regions are exclusive, and legalization would push a cell of
    # another group out of them again, often next to its copy.
    if {![info exists ::region_boxes]} {
        set ::region_boxes {}
        foreach region [$block getRegions] {
            foreach box [$region getBoundaries] {
                lappend ::region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$region getName]]
            }
        }
    }
    set own [expr {$group eq "NULL" ? "" : [$group getName]}]
    set in_own 0
    foreach box $::region_boxes {
        lassign $box x0 y0 x1 y1 name
        set overlaps [expr {$x + $width > $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
        if {$overlaps && $name ne $own} {
            return 0
        }
        if {$name eq $own && $x >= $x0 && $x + $width <= $x1 && $y >= $y0 && $y < $y1} {
            set in_own 1
        }
    }
    return [expr {$own eq "" || $in_own}]
}

# Move the copies of each close key apart about their centre: stacked
# rows apart, or side by side, whichever lands all three in open rows.
# Returns the number of keys moved.
proc spread_copies {block rows minimum_um} {
    set dbu [$block getDbUnitsPerMicron]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set step [expr {$rows * $row_height}]
    set across [expr {round(1.5 * $step)}]
    set patterns [list \
        [list 0 [expr {-$step}] 0 0 0 $step] \
        [list 0 0 0 $step 0 [expr {2 * $step}]] \
        [list 0 [expr {-2 * $step}] 0 [expr {-$step}] 0 0] \
        [list [expr {-$across}] 0 0 0 $across 0] \
        [list 0 0 $across 0 [expr {2 * $across}] 0] \
        [list [expr {-2 * $across}] 0 [expr {-$across}] 0 0 0]]
    set moved 0
    dict for {key insts} [single_copies $block] {
        if {[cell_gap $insts] >= $minimum_um * $dbu} {
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach inst $insts {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $insts]
        set centre_x [expr {$sum_x / $count}]
        set centre_y [[$block getCoreArea] yMin]
        set centre_y [expr {$centre_y + ($sum_y / $count - $centre_y) / $row_height * $row_height}]
        set ordered [lsort -command copy_order $insts]
        set width [[[lindex $ordered 0] getMaster] getWidth]
        set group [[lindex $ordered 0] getGroup]
        # A centre row cut by a macro's halo is shifted by up to three rows,
        # so that copies in a narrow channel can still sit side by side. A
        # centre at the edge of a region or a macro moves along its row too
        # (run 27: three copies in the west strip against a band's edge).
        set chosen ""
        foreach step_x [list 0 [expr {-$across}] $across [expr {-2 * $across}] [expr {2 * $across}]] {
            foreach shift {0 1 -1 2 -2 3 -3} {
                set row_y [expr {$centre_y + $shift * $row_height}]
                foreach pattern $patterns {
                    set fits 1
                    foreach {dx dy} $pattern {
                        if {![open_spot $block [expr {$centre_x + $step_x + $dx}] [expr {$row_y + $dy}] $width $group]} {
                            set fits 0
                            break
                        }
                    }
                    if {$fits} {
                        set chosen $pattern
                        break
                    }
                }
                if {$chosen ne ""} {
                    break
                }
            }
            if {$chosen ne ""} {
                set centre_x [expr {$centre_x + $step_x}]
                break
            }
        }
        # Copies in different channels keep their rows and move apart along
        # them.
        if {$chosen eq ""} {
            set fits 1
            foreach inst $ordered dx [list [expr {-$across}] 0 $across] {
                lassign [$inst getLocation] x y
                if {![open_spot $block [expr {$x + $dx}] $y $width $group]} {
                    set fits 0
                }
            }
            if {!$fits} {
                utl::warn FLW 951 "no open rows to spread the copies of $key"
                continue
            }
            foreach inst $ordered dx [list [expr {-$across}] 0 $across] {
                lassign [$inst getLocation] x y
                $inst setLocation [expr {$x + $dx}] $y
            }
            incr moved
            continue
        }
        foreach inst $ordered {dx dy} $chosen {
            $inst setLocation [expr {$centre_x + $dx}] [expr {$row_y + $dy}]
        }
        incr moved
    }
    return $moved
}

proc copy_order {a b} {
    expr {[lindex [copy_of [$a getName]] 1] - [lindex [copy_of [$b getName]] 1]}
}

# Smallest gap over all keys of the single logic, in um
proc single_copy_gap {block} {
    set dbu [$block getDbUnitsPerMicron]
    set smallest ""
    dict for {key insts} [single_copies $block] {
        set gap [cell_gap $insts]
        if {$smallest eq "" || $gap < $smallest} {
            set smallest $gap
        }
    }
    return [expr {double($smallest) / $dbu}]
}
