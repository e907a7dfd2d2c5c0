read_db $::env(LAYOUT_INPUT)

# supply nets
# The SRAMs' array supply VDDARRAY! runs on the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal1 rails along the rows, fed by TopMetal1 straps through stacked vias.
# The straps are the block's supply pins, and the top feeds them from its
# TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_STRAP_WIDTH) \
  -pitch $::env(PDN_STRAP_PITCH) -offset $::env(PDN_STRAP_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# Metal5 straps across each SRAM reach its upright Metal4 supply pins and the
# TopMetal1 straps above. They stay inside the outline, so no strap caps a
# channel. The pitch puts a VDD strap over both the periphery's VDD! and the
# array's VDDARRAY! pins in either orientation. The grid claims 2 um round
# each macro rather than its 10 um placement halo, because with the wider
# claim the first rail beside a delay macro got no via to the straps.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -halo 2 -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $::env(PDN_SRAM_STRAP_WIDTH) \
  -pitch $::env(PDN_SRAM_STRAP_PITCH) -offset $::env(PDN_SRAM_STRAP_OFFSET)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(LAYOUT_OUTPUT)
