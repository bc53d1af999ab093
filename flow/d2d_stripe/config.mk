# Partition d2d_stripe, placed four times at the top

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = d2d_stripe
export DESIGN_NICKNAME = d2d_stripe

export ADDITIONAL_LEFS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
export ADDITIONAL_SLOW_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_TYP_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
export ADDITIONAL_FAST_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds
export CORNERS = slow fast
export LAYER_PARASITICS_FILE = $(DESIGN_HOME)/scripts/layer_rc.tcl

# floorplan: 62% of the core at the first synthesis, SRAMs included
export DIE_AREA = 0 0 1280.16 1160.46
export CORE_AREA = 0.48 3.78 1279.68 1156.68
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL = $(DESIGN_HOME)/scripts/pins_stripe.tcl
export MAKE_TRACKS = $(DESIGN_HOME)/scripts/tracks.tcl
export FASTROUTE_TCL = $(DESIGN_HOME)/scripts/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(DESIGN_HOME)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_HOME)/scripts/macros_stripe.tcl
export MACRO_PLACE_HALO = 4 4
export TAPCELL_TCL = $(DESIGN_HOME)/scripts/rows.tcl
export PDN_TCL = $(DESIGN_HOME)/scripts/pdn_stripe.tcl

# placement
export PLACE_DENSITY = 0.77
# Sign-off's slow extraction reads up to 11% more load than the flow's estimate,
# which put an SRAM output and a repair buffer over their limits.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
export PRE_GLOBAL_PLACE_TCL = $(DESIGN_HOME)/scripts/sram_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_HOME)/scripts/place_release.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_HOME)/scripts/place_timing.tcl

# clock tree
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.25 -latency_as_skew
export PRE_CTS_TCL = $(DESIGN_HOME)/scripts/cts_skew.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_HOME)/scripts/cts_repair.tcl
export HOLD_SLACK_MARGIN = 0.1

# global route
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_HOME)/scripts/grt_capacity.tcl
# The global routes keep some overflow over the SRAMs, about 1,500 tracks,
# which the detailed router clears.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_HOME)/scripts/grt_timing.tcl

# detailed route
export POST_DETAIL_ROUTE_TCL = $(DESIGN_HOME)/scripts/route_finish.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# eco
# spare-cell clusters for metal-only fixes
export SPARES_TCL = $(DESIGN_HOME)/scripts/eco_spares.tcl
# Slew, load, setup and hold once more on the routed database, judged on
# OpenRCX's extraction as at the top: sign-off read three pins over the 0.75 ns
# slew limit (worst 0.763 ns) that the flow's own timer had left within it.
export ECO_TCL = $(DESIGN_HOME)/scripts/eco_route.tcl
export ECO_ROUNDS = 2
export ECO_SETUP_MARGIN = 0.1

# final
export POST_FINAL_REPORT_TCL = $(DESIGN_HOME)/scripts/final_timing.tcl
# views for the top, from the routed partition
export ABSTRACT_SOURCE = 6_final
