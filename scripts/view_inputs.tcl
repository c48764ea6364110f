# Libraries of one corner and the routed database, for the hand-off views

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
