# Checks that stop the flow
#
# Each proc ends the run with an error, so that CI fails at the stage where
# the fault first shows.

# Constraints: every name in the SDC matches, every endpoint is timed and
# every register is clocked. The SDC is read once more with the log captured,
# since the tools only warn about a name that matches nothing.
proc check_constraints {sdc_file} {
    utl::redirectStringBegin
    read_sdc $sdc_file
    set read_log [utl::redirectStringEnd]
    set unmatched [regexp -all -inline -line {^.*(?:not found|matches no|no objects).*$} $read_log]

    # A forwarded clock's own port has no data path, so it is left out.
    set clock_sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_sources [get_full_name $source]
        }
    }
    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock
    set setup_log [utl::redirectStringEnd]
    set setup_lines {}
    foreach line [split $setup_log "\n"] {
        set item [string trim $line]
        if {$item eq "" || $item in $clock_sources || [string match "Warning: There*" $item]} {
            continue
        }
        lappend setup_lines $line
    }

    foreach line [concat $unmatched $setup_lines] {
        puts "  $line"
    }
    if {[llength $unmatched] > 0 || [llength $setup_lines] > 0} {
        utl::error FLW 940 "constraints: [llength $unmatched] unmatched names, check_setup reports [llength $setup_lines] lines"
    }
    utl::info FLW 941 "constraints: every name matched, no unconstrained endpoint or unclocked register"
}

# Macros: placed and fixed, on the manufacturing grid, inside the core,
# clear of each other and of the blocked square, in R0 or MX
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set square {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && ($square eq "" || [$box getDY] > [$square getDY])} {
            set square $box
        }
    }
    set faults {}
    set placed {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$inst getOrient] ni {R0 MX}} {
            lappend faults "$name has orientation [$inst getOrient]"
        }
        if {$square ne "" && [$box xMax] > [$square xMin] && [$box yMax] > [$square yMin]} {
            lappend faults "$name reaches into the blocked square"
        }
        foreach other $placed {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
        lappend placed $inst
    }
    if {[llength $placed] == 0} {
        lappend faults "no macro found"
    }
    foreach fault $faults {
        puts "  $fault"
    }
    if {[llength $faults] > 0} {
        utl::error FLW 942 "macros: [llength $faults] faults"
    }
    utl::info FLW 943 "macros: [llength $placed] placed legally"
}

# Supplies: every supply pin of every instance is on a supply net of its
# kind. With -grid the grid must also reach every pin of VDD and VSS, which
# needs legal placement; -floorplanning leaves out the unplaced cells.
# Supply pins as special connections
#
# A cell resized after global_connect keeps its supply pins on VDD and VSS
# but as ordinary connections, and the DEF then lists the supply nets under
# NETS (run 19: one buf_4 in copy 2's south decoder).
proc mark_supply_pins {} {
    set marked 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {POWER GROUND} && ![$iterm isSpecial]} {
                $iterm setSpecial
                incr marked
            }
        }
    }
    utl::info FLW 968 "$marked supply pins marked special"
}

proc check_supplies {args} {
    set block [ord::get_db_block]
    set faults {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            } elseif {[$net getSigType] ne $type} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
            }
        }
    }
    foreach fault [lrange $faults 0 19] {
        puts "  $fault"
    }
    if {[llength $faults] > 20} {
        puts "  and [expr {[llength $faults] - 20}] more"
    }
    set grid_options {}
    if {"-floorplanning" in $args} {
        set grid_options -floorplanning
    }
    if {"-grid" in $args || "-floorplanning" in $args} {
        foreach net {VDD VSS} {
            if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
                lappend faults "$net grid: $message"
                puts "  $net grid: $message"
            }
        }
    }
    if {[llength $faults] > 0} {
        utl::error FLW 944 "supplies: [llength $faults] faults"
    }
    utl::info FLW 945 "supplies: every supply pin connected"
}

# Cells that repair dropped into or across the blocked square are put just
# below it, for the detailed placer to legalize. The row right below the
# square has no VDD rail where it meets the square's edge, so it is kept
# empty by a blockage of its own.
proc clear_blocked_square {} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set square ""
    set strip ""
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        set box [$blockage getBBox]
        if {[$box getDY] == $row_height} {
            set strip $box
        } else {
            set square $box
        }
    }
    if {$square eq ""} {
        utl::error FLW 952 "the blocked square's placement blockage is missing"
    }
    set x0 [$square xMin]
    set y0 [expr {[$square yMin] - $row_height}]
    if {$strip eq ""} {
        odb::dbBlockage_create $block $x0 $y0 [$square xMax] [$square yMin]
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isCore] || [$inst isFixed]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMax] > $x0 && [$box yMax] > $y0 && [$box xMin] < [$square xMax] && [$box yMin] < [$square yMax]} {
            $inst setLocation [$box xMin] [expr {$y0 - 2 * [$box getDY]}]
            incr moved
        }
    }
    utl::info FLW 953 "$moved cells moved out of the blocked square and the row below it"
}

# Cells added by repair join the region they were put in
#
# Buffers from repair belong to no group, and the detailed placer pushes
# every cell without a group out of the exclusive regions, by up to half a
# band. A cell inside a region joins its group before each legalization.
proc join_regions {} {
    set block [ord::get_db_block]
    set joined 0
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        set boxes [$region getBoundaries]
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || ![[$inst getMaster] isCore]} {
                continue
            }
            lassign [$inst getLocation] x y
            foreach boundary $boxes {
                if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
                    $group addInst $inst
                    incr joined
                    break
                }
            }
        }
    }
    utl::info FLW 950 "$joined cells joined the region they were placed in"
}
