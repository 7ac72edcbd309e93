# ============================================================================
# pdn.tcl : Power grid of the rsp block
# ============================================================================

# Global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# The TopMetal1 straps are the block's supply pins. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAM supply pins run upright on Metal4 and are crossed by Metal5 straps. A pitch of 20 um puts a VDD
# strap over the VDD! pins, which reach only 38.8 um into the macro.
define_pdn_grid -name sram -macro -grid_over_boundary -voltage_domains CORE \
    -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -spacing 2.00 -pitch 20.00 -offset 4.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
