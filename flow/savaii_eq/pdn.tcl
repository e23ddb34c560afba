# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core ring and cell grid, fed from the pads
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
# at 2.2 um the straps left a static drop of 2.45% on VSS and 2.34% on VDD
# at the partition (run 22), so they are twice as wide
add_pdn_stripe -grid core -layer TopMetal1 -width 4.4 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.4 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partition, joined from TopMetal2 onto its TopMetal1 pins
define_pdn_grid -name partition -macro -cells eq_mf -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# upright sram straps
define_pdn_grid -name sram -macro -orient {R0 R180 MX MY} -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -spacing 8.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# rotated sram straps
# a rotated macro's Metal4 bars run parallel to Metal5, so TopMetal1 straps
# cross them and reach them through stacked vias
define_pdn_grid -name sram_rotated -macro -orient {R90 R270 MXR90 MYR90} -cells RM_IHPSG13_1P_64x64_c2_bm_bist \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram_rotated -layer TopMetal1 -width 2.2 -pitch 20.0 -spacing 7.8 -offset 6.0
add_pdn_connect -grid sram_rotated -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_rotated -layers {TopMetal1 TopMetal2}
