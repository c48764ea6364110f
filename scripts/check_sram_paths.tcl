# Setup slack of the SRAM paths at the slow corner, in one mode
#
#   CHECK_MODE=func openroad -no_init -exit scripts/check_sram_paths.tcl
#
# CHECK_ODB is the routed database and SIGNOFF_OUT the sign-off command's
# folder, whose slow-corner SPEF is read.

set root [file normalize [file join [file dirname [info script]] ..]]
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : [file join $root build/flow/results/ihp-sg13g2/delgany/base/6_final.odb]}]
set signoff_out [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : [file join $root build/signoff/delgany]}]
set corner slow_1p08V_125C
set margin 0.5
set faults 0

proc fault {message} {
    global faults
    incr faults
    puts "FAIL $message"
}

# Inputs, all required
if {![info exists ::env(CHECK_MODE)] || $::env(CHECK_MODE) ni {func bist}} {
    puts "FAIL CHECK_MODE must be func or bist"
    exit 1
}
set mode $::env(CHECK_MODE)
set sdc_file [file join $root constraints $mode.sdc]
set spef_file [file join $signoff_out parasitics $corner.spef]
foreach file [list $odb_file $sdc_file $spef_file] {
    if {![file readable $file]} {
        puts "FAIL $file is missing"
        exit 1
    }
}

# Slow corner: cells, pads and the macros that the database holds
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_db $odb_file
set block [ord::get_db_block]
set sram_names {}
set masters {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_1P_* $master]} {
        lappend sram_names [$inst getName]
        dict set masters $master 1
    }
}
if {[llength $sram_names] != 8} {
    puts "FAIL [llength $sram_names] SRAM macros in the database, expected 8"
    exit 1
}
foreach master [dict keys $masters] {
    set liberty $kit/sg13g2_sram/lib/${master}_$corner.lib
    if {![file readable $liberty]} {
        puts "FAIL $liberty is missing"
        exit 1
    }
    read_liberty $liberty
}

# Parasitics and constraints, clocks through the built tree. The SDC runs
# at global scope and sets variables of its own (memories among them).
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Pin groups. In bist the macros take address, command and data on their
# BIST pins, and A_DOUT carries the read data in both modes.
if {$mode eq "bist"} {
    set prefix A_BIST_
} else {
    set prefix A_
}
set groups [list \
    address [list ${prefix}ADDR* ${prefix}MEN ${prefix}WEN ${prefix}REN] \
    write_data [list ${prefix}DIN* ${prefix}BM*] \
    read [list A_DOUT*]]

# Worst slack of each group and macro. A pin that no path reaches counts
# as a fault unless a tie cell holds it.
set worst {}
foreach sram [lsort $sram_names] {
    dict for {group patterns} $groups {
        set pins [get_pins -quiet [lmap pattern $patterns {string cat $sram/$pattern}]]
        if {[llength $pins] == 0} {
            fault "$sram has no pins $patterns"
            continue
        }
        set slack ""
        set untimed {}
        foreach pin $pins {
            set pin_slack [get_property $pin slack_max]
            if {[string is double -strict $pin_slack] && abs($pin_slack) < 1e9} {
                if {$slack eq "" || $pin_slack < $slack} {
                    set slack $pin_slack
                }
                continue
            }
            set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
            if {[llength $drivers] != 1 || ![string match sg13g2_tie* [get_property [get_cells -of_objects $drivers] ref_name]]} {
                lappend untimed [get_full_name $pin]
            }
        }
        if {[llength $untimed] > 0} {
            fault "$sram: [llength $untimed] $group pins are not timed, for example [lindex $untimed 0]"
        }
        if {$slack eq ""} {
            fault "$sram: no timed $group path"
            continue
        }
        puts [format "     %-28s %-10s %7.3f ns" $sram $group $slack]
        if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
            dict set worst $group $slack
        }
    }
}

# Worst of each group against the margin
dict for {group slack} $worst {
    puts [format "FIGURE sram_%s_slack_%s_ns %.3f" $group $mode $slack]
    if {$slack < $margin} {
        fault [format "SRAM %s paths keep %.3f ns of setup slack in %s at %s, under %.1f" $group $slack $mode $corner $margin]
    }
}
if {[dict size $worst] != [dict size $groups]} {
    fault "only [join [dict keys $worst] {, }] of the groups were timed"
}

if {$faults > 0} {
    puts "check_sram_paths $mode: FAIL, $faults faults"
    exit 1
}
puts "check_sram_paths $mode: PASS"
