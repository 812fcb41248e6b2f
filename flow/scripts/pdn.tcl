# Power grid

# Connect cell and SRAM supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: Metal1 rails, horizontal Metal5, vertical TopMetal1 as the block pins.
# The drop and the DC current stay far below their limits at these widths, so the TopMetal1
# pitch is set by the rail via stacks, which take 6% of the Metal2 and Metal4 tracks. Metal5
# straps sit in the middle of a row, clear of those stacks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.60 -spacing 2.18 -pitch 113.40 -offset 1.89
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -spacing 35.60 -pitch 75.60 -offset 18.90
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Cross the SRAMs' Metal4 supply pins with Metal5 stripes. A 20 um pitch puts a stripe of
# each net within the 38.8 um periphery band, where some VDD! pins end.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} \
  -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -spacing 8.00 -pitch 20.00 -offset 4.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
