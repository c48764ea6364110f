# Pad ring from the pad table

# Pad supplies
add_global_connection -net {VDD} -pin_pattern {^vdd$} -power
add_global_connection -net {VSS} -pin_pattern {^vss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground

# Read the table, lead order
set pad_sides {}
set handle [open $::env(PAD_TABLE)]
gets $handle
while {[gets $handle line] >= 0} {
    if {$line ne ""} {
        lassign [split $line "\t"] lead side instance cell signal
        dict lappend pad_sides $side $instance
    }
}
close $handle

# The leads run counterclockwise and place_pads wants the west and north
# sides from south to north and from west to east, so those two are reversed.
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
    -offset $io_offset

place_pads -row IO_WEST {*}[lreverse [dict get $pad_sides west]]
place_pads -row IO_SOUTH {*}[dict get $pad_sides south]
place_pads -row IO_EAST {*}[dict get $pad_sides east]
place_pads -row IO_NORTH {*}[lreverse [dict get $pad_sides north]]

place_corners sg13g2_Corner

set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

place_bondpad -bond $::env(IO_BONDPAD_NAME) [concat {*}[dict values $pad_sides]] \
    -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]
remove_io_rows

# Side and spacing check. Supply pads that abut break the kit's rules, so
# every supply pad needs an I/O filler on both sides.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set die_centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set pad_bad 0
dict for {side instances} $pad_sides {
    foreach name $instances {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::warn FLW 901 "pad $name of the table is not in the netlist"
            incr pad_bad
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2 - $die_centre_x}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 - $die_centre_y}]
        if {abs($x) > abs($y)} {
            set placed [expr {$x < 0 ? "west" : "east"}]
        } else {
            set placed [expr {$y < 0 ? "south" : "north"}]
        }
        if {$placed ne $side} {
            utl::warn FLW 902 "pad $name is on the $placed side, the table says $side"
            incr pad_bad
        }
    }
}

set supply_masters {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}
set supply_pads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $supply_masters} {
        lappend supply_pads $inst
    }
}
foreach first $supply_pads {
    foreach second $supply_pads {
        if {$first eq $second} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        set touch_x [expr {[$a xMax] >= [$b xMin] && [$b xMax] >= [$a xMin]}]
        set touch_y [expr {[$a yMax] >= [$b yMin] && [$b yMax] >= [$a yMin]}]
        if {$touch_x && $touch_y} {
            utl::warn FLW 903 "supply pads [$first getName] and [$second getName] abut"
            incr pad_bad
        }
    }
}
if {$pad_bad > 0} {
    utl::error FLW 904 "$pad_bad pad ring errors"
}
