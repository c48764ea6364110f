# ECO targets on sign-off's extraction, one mode and one corner
#
#   ECO_ODB=6_final.odb ECO_SPEF_DIR=signoff/parasitics ECO_MODE=func \
#   ECO_CORNER=slow_1p08V_125C ECO_TARGETS=targets.tsv \
#       openroad -no_init -threads 1 -exit flow/eco_targets.tcl
#
# The routed chip is timed as sign-off's modes time it: one corner loaded,
# the mode's own constraints (constraints/MODE.sdc) and the extraction that
# sign-off made of this database. The ECO (flow/eco.tcl) takes its changes
# from these lists, so that it repairs what sign-off sees and nothing else.
# Run 29's ECO timed the whole chip on the placement estimate under the
# flow's constraints, where setup misses that sign-off does not report
# (link_disagree_toggle_q, -0.05 ns) stand beside the three it does, and it
# made setup worse (-0.026 to -0.269 ns, runs/017).
#
# Writes one line per item, tab-separated:
#   setup  ENDPOINT  SLACK               a setup miss under the margin
#   size   INSTANCE  MASTER  GAIN        a cell on its path sized up, tried
#                                        here, with the slack gained
#   hold   ENDPOINT  SLACK  SETUP        a hold miss under the margin, with
#                                        the endpoint's setup slack here
# The sizes are tried in this session one after another on the
# extraction's wires (a resized cell keeps its nets), and one is kept only
# if the endpoint gains and the mode's worst setup slack does not fall.

set flow_dir [file dirname [file normalize [info script]]]
set root [file dirname $flow_dir]
foreach name {ECO_ODB ECO_SPEF_DIR ECO_MODE ECO_CORNER ECO_TARGETS PLATFORM_DIR} {
    if {![info exists ::env($name)]} {
        utl::error FLW 900 "$name is not set"
    }
}
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
# Margins on the extraction: the ECO's new short nets have no extracted
# wire, and the nets it reroutes change by a few picoseconds.
set setup_margin 0.03
set hold_margin 0.03

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
array set pads {
    slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C
    typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C
    fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C
}
array set macros {
    slow_1p08V_125C slow_1p08V_125C
    typ_1p20V_25C typ_1p20V_25C
    fast_1p32V_m40C fast_1p32V_m55C
}
if {![info exists pads($corner)]} {
    utl::error FLW 901 "unknown corner $corner"
}
# The flow's cell libraries, as sign-off reads them (the kit's own differ)
set files [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$corner.lib $kit/sg13g2_io/lib/$pads($corner).lib]
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
    lappend files $kit/sg13g2_sram/lib/${macro}_$macros($corner).lib
}
set sdc [file join $root constraints $mode.sdc]
set spef [file join $::env(ECO_SPEF_DIR) $corner.spef]
foreach file [concat $files [list $::env(ECO_ODB) $sdc $spef]] {
    if {![file readable $file]} {
        utl::error FLW 902 "$file is missing"
    }
}
foreach file $files {
    read_liberty $file
}
read_db $::env(ECO_ODB)
# As sign-off times a mode: propagated clocks, on-chip variation with the
# constraints' early and late derates (constraints/common.tcl), so that the
# common part of the launch and capture clock paths is not counted twice,
# and recovery and removal checked. Without on-chip variation this session
# read run 29's worst setup 0.17 ns below sign-off's.
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
read_spef $spef

set out [open $::env(ECO_TARGETS) w]

# A cell of the same function with the next larger drive, or ""
proc larger_master {master} {
    if {![regexp {^(sg13g2_.*_)([0-9]+)$} $master -> base drive]} {
        return ""
    }
    foreach next {2 4 8 16} {
        if {$next > $drive && [get_lib_cells -quiet $base$next] ne ""} {
            return $base$next
        }
    }
    return ""
}

proc endpoint_slack {pin kind} {
    set paths [find_timing_paths -to $pin -path_delay $kind -group_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

# Setup: each endpoint under the margin (recovery aside, which the reset
# trees carry and sign-off passes with room), and cells of its worst path
# sized up while the endpoint gains at least 5 ps
# Path ends are dropped by the next search or netlist change, so names and
# slacks are taken first.
set setup_ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max $setup_margin] {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint lib_pin_name] in {RESET_B SET_B}} {
        continue
    }
    lappend setup_ends [get_full_name $endpoint] [get_property $path slack]
}
set sized 0
foreach {endpoint_name slack} $setup_ends {
    puts $out [format "setup\t%s\t%.4f" $endpoint_name $slack]
    set endpoint [get_pins $endpoint_name]
    set slack [endpoint_slack $endpoint max]
    for {set step 0} {$step < 6 && $slack < $setup_margin} {incr step} {
        set worst [sta::worst_slack -max]
        set candidates {}
        set path [lindex [find_timing_paths -to $endpoint -path_delay max -group_path_count 1] 0]
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_ports -quiet [get_full_name $pin]] ne ""} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[string match RM_IHPSG13_* $master] || [string match sg13g2_IOPad* $master]} {
                continue
            }
            set larger [larger_master $master]
            if {$larger ne ""} {
                lappend candidates [get_full_name $cell] $master $larger
            }
        }
        set best ""
        set best_gain 0.005
        foreach {cell_name master larger} $candidates {
            set cell [get_cells $cell_name]
            replace_cell $cell $larger
            set new_slack [endpoint_slack $endpoint max]
            set new_worst [sta::worst_slack -max]
            replace_cell $cell $master
            if {$new_slack ne "" && $new_slack - $slack > $best_gain && $new_worst >= min($worst, 0.0) - 1e-4} {
                set best [list $cell_name $larger]
                set best_gain [expr {$new_slack - $slack}]
            }
        }
        if {$best eq ""} {
            break
        }
        lassign $best cell_name larger
        replace_cell [get_cells $cell_name] $larger
        set slack [endpoint_slack $endpoint max]
        puts $out [format "size\t%s\t%s\t%.4f" $cell_name $larger $best_gain]
        incr sized
    }
}

# Hold: each endpoint under the margin, with its setup slack in this mode
# and corner
set hold_ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 400 -endpoint_path_count 1 -slack_max $hold_margin] {
    lappend hold_ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
foreach {endpoint_name slack} $hold_ends {
    set setup [endpoint_slack [get_pins $endpoint_name] max]
    if {$setup eq ""} {
        set setup 1e9
    }
    puts $out [format "hold\t%s\t%.4f\t%.4f" $endpoint_name $slack $setup]
}
close $out
utl::info FLW 903 [format "%s at %s: %d setup endpoints under %.2f ns (%d cells sized up), %d hold endpoints under %.2f ns" \
    $mode $corner [expr {[llength $setup_ends] / 2}] $setup_margin $sized [expr {[llength $hold_ends] / 2}] $hold_margin]
