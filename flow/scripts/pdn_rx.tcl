# Top power grid
#
# TopMetal2 straps run over the whole die and are the top's supply pins. They
# join each partition's TopMetal1 pins and the top's own TopMetal1 straps,
# which feed the Metal1 rails of the south band, the center column and the
# north strip. Metal5 straps cross the pass-map SRAM's Metal4 supply pins.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# cells and straps
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 20.0

# The core pitch leaves no TopMetal2 pair over the north strip, so it gets
# one of its own, centered in the strip.
set block [ord::get_db_block]
set core [$block getCoreArea]
set strip_bottom [ord::dbu_to_microns [[[$block findInst u_stripe0] getBBox] yMax]]
set strip_top [ord::dbu_to_microns [$core yMax]]
set north_offset [expr { ($strip_bottom + $strip_top) / 2 - 3.25 - [ord::dbu_to_microns [$core yMin]] }]
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 2.5 -pitch 40.0 -offset $north_offset

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions: their TopMetal1 pins meet the TopMetal2 straps
define_pdn_grid -name partition -macro -cells d2d_stripe -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# pass-map SRAM
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist \
  -voltage_domains CORE -grid_over_pg_pins
# Straps alternate between the supplies every 7 um. The offset keeps every
# strap clear of the ends of the VDD! and VDDARRAY! pins in both orientations,
# where a partial overlap leaves the strap without a via.
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 14.0 -offset 6.3
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
