# Core power grid

# Supply connections
add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -pin_pattern {^VDD!$}
add_global_connection -net {VDD} -pin_pattern {^VDDARRAY!$}
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Core grid
#
# TopMetal1 and TopMetal2 stay at 5 um or less, so the kit's wide-line
# spacing on TopMetal2 (TM2.bR) only binds the ring, whose halves are 5 um
# apart, and the pad straps (flow/pad_straps.tcl, drawn after pdngen).
define_pdn_grid -name {core_grid} -voltage_domains {CORE}
add_pdn_ring -grid {core_grid} -layers {TopMetal1 TopMetal2} -widths {10.0 10.0} \
    -spacings {5.0 5.0} -core_offsets {5.0 5.0}
add_pdn_stripe -grid {core_grid} -layer {Metal1} -width {0.44} -followpins \
    -extend_to_core_ring
add_pdn_stripe -grid {core_grid} -layer {TopMetal1} -width {4.0} -pitch {75.6} \
    -offset {20.0} -extend_to_core_ring
add_pdn_stripe -grid {core_grid} -layer {TopMetal2} -width {5.0} -pitch {75.6} \
    -offset {20.0} -extend_to_core_ring
add_pdn_connect -grid {core_grid} -layers {Metal1 TopMetal1}
add_pdn_connect -grid {core_grid} -layers {TopMetal1 TopMetal2}

# Macro grid
#
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4. Metal5 stripes
# cross them every 12 um, which puts several on the short VDD! pins at the
# periphery edge, and the TopMetal1 straps land on the stripes.
define_pdn_grid -name {sram_grid} -voltage_domains {CORE} -macro \
    -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} \
    -halo {5.0 5.0 5.0 5.0}
add_pdn_stripe -grid {sram_grid} -layer {Metal5} -width {2.0} -pitch {12.0} -offset {4.0}
add_pdn_connect -grid {sram_grid} -layers {Metal4 Metal5}
add_pdn_connect -grid {sram_grid} -layers {Metal5 TopMetal1}
