# Bond pads against the pad list, then the netlists and LEF abstract of the routed chip

source [file join [file dirname [info script]] view_inputs.tcl]

# Bond pads against the pad list
# Every pad's bond pad and its port's pin must sit at the centre that the
# pad list gives.
set handle [open $::env(VIEW_PADS)]
set rows {}
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string match "pad,*" $line] || $line eq ""} {
        continue
    }
    lappend rows [split $line ,]
}
close $handle

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set units [$block getDbUnitsPerMicron]
set errors {}
foreach row $rows {
    lassign $row pad side order instance cell signal direction pair x y lead
    set want [list [expr {round($x * $units)}] [expr {round($y * $units)}]]
    set bond [$block findInst IO_BOND_$instance]
    if {$bond eq "NULL"} {
        lappend errors "$instance has no bond pad IO_BOND_$instance"
    } elseif {[centre [$bond getBBox]] ne $want} {
        lappend errors "bond pad of $instance at [centre [$bond getBBox]], the list says $want"
    }
    set bterm [$block findBTerm $signal]
    if {$bterm eq "NULL"} {
        lappend errors "no port $signal for $instance"
        continue
    }
    set found 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[centre $box] eq $want} {
                set found 1
            }
        }
    }
    if {!$found} {
        lappend errors "port $signal has no pin centred on $instance's bond pad $want"
    }
}
set bond_count 0
foreach inst [$block getInsts] {
    if {[string match IO_BOND_* [$inst getName]]} {
        incr bond_count
    }
}
if {$bond_count != [llength $rows]} {
    lappend errors "$bond_count bond pads in the layout, [llength $rows] in the list"
}
if {[llength $rows] == 0 || [llength $errors] > 0} {
    utl::error FLW 945 "bond pads differ from $::env(VIEW_PADS) ([llength $rows] rows):\n  [join [lrange $errors 0 19] "\n  "]"
}
utl::info FLW 946 "bond pads: all [llength $rows] match $::env(VIEW_PADS)"

set views $::env(VIEW_OUT)
file mkdir $views/verilog $views/lef

# Layout netlist
write_verilog -include_pwr_gnd $views/verilog/delgany_layout.v

# Simulation netlist
# Physical-only cells are left out. Tie cells become constant assignments,
# so that the netlist simulates without them.
set physical_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP* PAD_SPACER COVER*}
set tie_values {sg13g2_tiehi 1'b1 sg13g2_tielo 1'b0}
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        foreach pattern $physical_types {
            if {[string match $pattern [$master getType]]} {
                lappend physical [$master getName]
                break
            }
        }
    }
}
set tie_count 0
foreach inst [$block getInsts] {
    if {[dict exists $tie_values [[$inst getMaster] getName]]} {
        incr tie_count
    }
}

set raw $views/verilog/delgany_ties.v
write_verilog -remove_cells $physical $raw
set input [open $raw]
set output [open $views/verilog/delgany.v w]
set assigns {}
set module_end 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s*(\S+)\s+\S+\s*\(\.\w+\((.+)\)\);\s*$} $line -> cell net] && [dict exists $tie_values $cell]} {
        lappend assigns " assign $net = [dict get $tie_values $cell];"
        continue
    }
    if {$line eq "endmodule"} {
        incr module_end
        foreach assign $assigns {
            puts $output $assign
        }
    }
    puts $output $line
}
close $input
close $output
file delete $raw
if {$module_end != 1 || [llength $assigns] != $tie_count} {
    utl::error FLW 941 "simulation netlist: [llength $assigns] of $tie_count tie cells replaced in $module_end modules"
}
utl::info FLW 942 "simulation netlist: [llength $physical] physical-only masters left out, $tie_count tie cells replaced"

# LEF abstract
# write_abstract_lef covers each used layer with one obstruction, over the
# bond pads too. The pins' own layer gets the outline less the pins, so that
# the bond pads stay open for the bond wires.
set raw $views/lef/delgany_full.lef
write_abstract_lef -bloat_occupied_layers $raw
set handle [open $raw]
set text [read $handle]
close $handle
file delete $raw

set pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend pins [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

proc subtract {box holes} {
    lassign $box x0 y0 x1 y1
    set edges [list $x0 $x1]
    foreach hole $holes {
        foreach x [list [lindex $hole 0] [lindex $hole 2]] {
            if {$x > $x0 && $x < $x1} {
                lappend edges $x
            }
        }
    }
    set edges [lsort -integer -unique $edges]
    set pieces {}
    set open {}
    for {set i 0} {$i < [llength $edges] - 1} {incr i} {
        set left [lindex $edges $i]
        set right [lindex $edges [expr {$i + 1}]]
        set spans [list [list $y0 $y1]]
        foreach hole [lsort -integer -index 1 $holes] {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hx0 > $left || $hx1 < $right} {
                continue
            }
            set kept {}
            foreach span $spans {
                lassign $span low high
                if {$hy1 <= $low || $hy0 >= $high} {
                    lappend kept $span
                    continue
                }
                if {$hy0 > $low} {
                    lappend kept [list $low $hy0]
                }
                if {$hy1 < $high} {
                    lappend kept [list $hy1 $high]
                }
            }
            set spans $kept
        }
        # Merge with the slab to the left where the spans are the same
        if {$open ne {} && [lindex $open 1] eq $spans} {
            lset open 2 $right
        } else {
            if {$open ne {}} {
                lappend pieces $open
            }
            set open [list $left $spans $right]
        }
    }
    lappend pieces $open
    set rects {}
    foreach piece $pieces {
        lassign $piece left spans right
        foreach span $spans {
            lappend rects [list $left [lindex $span 0] $right [lindex $span 1]]
        }
    }
    return $rects
}

if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions]} {
    utl::error FLW 943 "LEF abstract has no obstructions"
}
set rewritten {}
set layer {}
set cut 0
foreach line [split $obstructions "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        lappend rewritten $line
        continue
    }
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1] && [dict exists $pins $layer]} {
        set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $units)} }]
        foreach rect [subtract $box [dict get $pins $layer]] {
            lappend rewritten "     RECT  [join [lmap value $rect { expr {double($value) / $units} }] " "] ;"
        }
        incr cut
        continue
    }
    lappend rewritten $line
}
if {$cut == 0} {
    utl::error FLW 944 "LEF abstract: no obstruction on the layers of the pins ([dict keys $pins])"
}
set text [string map [list "\n  OBS\n$obstructions\n  END\n" "\n  OBS\n[join $rewritten "\n"]\n  END\n"] $text]
set handle [open $views/lef/delgany.lef w]
puts -nonewline $handle $text
close $handle
