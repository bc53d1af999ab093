# Partition power grid
#
# Metal1 rails join TopMetal1 straps, which are the partition's supply pins.
# Metal5 straps cross the SRAMs' Metal4 supply pins and rise to TopMetal1.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# cells
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x48_c2_bm_bist \
  -voltage_domains CORE -grid_over_pg_pins
# Straps alternate between the supplies every 7 um. The offset keeps every
# strap clear of the ends of the VDD! and VDDARRAY! pins in both orientations,
# where a partial overlap leaves the strap without a via.
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 14.0 -offset 6.3
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
