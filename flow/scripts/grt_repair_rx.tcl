# Slew and load repair once more after the hold repair at global route
#
# The hold repair's delay cells are weak drivers, and some of them drive long
# band wires, which broke the slew limit at sign-off (up to 1.09 ns against
# 0.75). A last repair of slew and capacitance on the global routes mends
# them, and the routes are then updated for the cells it moved or added.

global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
check_placement
global_route -end_incremental

source [file join $::env(DESIGN_HOME) scripts grt_timing.tcl]
