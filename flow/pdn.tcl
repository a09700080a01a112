# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The TopMetal1 straps are the block's pins, where the chip's TopMetal2 straps cross. Each Metal5
# strap lies midway between two rails and is 1.2 um wide, because a wider strap, or one over a
# rail, leaves no room for the rail's via stack to TopMetal1 (PDN-0179). Two per 75.6 um take
# about 5% of the Metal5 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -pitch 75.6 -offset [expr {5.5 * 3.78 - 0.6}]
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# sram grid
# Metal5 straps cross the SRAM supply stripes on Metal4 (VDD!, VDDARRAY!, VSS!) every 10 um.
define_pdn_grid -macro -name sram -cells RM_IHPSG13_1P_256x32_c2_bm_bist -halo {10 10 10 10} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
