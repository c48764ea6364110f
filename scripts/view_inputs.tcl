# Libraries of one corner, the routed database and its extraction, for the
# hand-off views and the clock slew check

# Libraries, as sign-off loads them for the corner. The kit has no SRAM view
# at -40 C, so the fast corner takes the -55 C one.
set corner $::env(VIEW_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set io_views {
    slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C
    typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C
    fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C
}
set sram_views {
    slow_1p08V_125C slow_1p08V_125C
    typ_1p20V_25C typ_1p20V_25C
    fast_1p32V_m40C fast_1p32V_m55C
}
if {![dict exists $io_views $corner]} {
    utl::error FLW 940 "unknown corner $corner"
}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_io/lib/[dict get $io_views $corner].lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $sram_views $corner].lib
}

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

# The tree builder escapes the slashes of a module path in the names of its
# buffers and nets (clkbuf_0_u_core\/rx_clk). Sign-off's extraction writes
# them plain, so they are renamed here and every view uses the SPEF's names.
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
        $object rename $plain
    }
}

# Sign-off's extraction of the corner, read with the SPEF's own divider.
# Every driven wire must be annotated. Ports, the pads' outer pins and the
# tree's dummy loads, whose outputs drive nothing, have no wire.
proc view_read_spef {spef} {
    set block [ord::get_db_block]
    set handle [open $spef]
    set divider {}
    for {set count 0} {$count < 40 && [gets $handle line] >= 0} {incr count} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            break
        }
    }
    close $handle
    if {$divider eq ""} {
        utl::error FLW 950 "$spef has no *DIVIDER line in its header"
    }
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /

    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set unexpected {}
    foreach line [split $report "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        if {[$block findBTerm $name] ne "NULL"} {
            continue
        }
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst ne "NULL"} {
            if {[[$inst getMaster] isPad]} {
                continue
            }
            set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
            if {$iterm ne "NULL"} {
                set net [$iterm getNet]
                if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
                    continue
                }
            }
        }
        lappend unexpected $name
    }
    if {[llength $unexpected] > 0} {
        utl::error FLW 951 "[llength $unexpected] drivers without parasitics from $spef, such as [lrange $unexpected 0 4]"
    }
}
