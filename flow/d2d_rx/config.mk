# Top d2d_rx with four instances of the partition's views

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = d2d_rx
export DESIGN_NICKNAME = d2d_rx

export ADDITIONAL_LEFS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  $(abspath $(WORK_HOME)/../../d2d_stripe/views/d2d_stripe.lef)
export ADDITIONAL_SLOW_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(abspath $(WORK_HOME)/../../d2d_stripe/views/d2d_stripe_slow.lib)
export ADDITIONAL_TYP_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(abspath $(WORK_HOME)/../../d2d_stripe/views/d2d_stripe_typ.lib)
export ADDITIONAL_FAST_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $(abspath $(WORK_HOME)/../../d2d_stripe/views/d2d_stripe_fast.lib)
export ADDITIONAL_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
  $(abspath $(WORK_HOME)/../../d2d_stripe/final/d2d_stripe.gds)
export CORNERS = slow fast
export LAYER_PARASITICS_FILE = $(DESIGN_HOME)/scripts/layer_rc.tcl

# floorplan
# The south band is 143.64 um tall, as high as the die's limit of 7.0 mm2 allows.
export DIE_AREA = 0 0 5280.48 1323.00
export CORE_AREA = 0.48 3.78 5280.00 1319.22
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL = $(DESIGN_HOME)/scripts/floorplan_rx.tcl
export MAKE_TRACKS = $(DESIGN_HOME)/scripts/tracks.tcl
export FASTROUTE_TCL = $(DESIGN_HOME)/scripts/fastroute_rx.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = $(DESIGN_HOME)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_HOME)/scripts/macros_rx.tcl
# A halo of 4 um above the partitions left the north strip without rows.
export MACRO_PLACE_HALO = 4 1
export TAPCELL_TCL = $(DESIGN_HOME)/scripts/rows.tcl
export PDN_TCL = $(DESIGN_HOME)/scripts/pdn_rx.tcl

# placement
export PLACE_DENSITY = 0.60
# Sign-off's slow extraction reads more load and slew than the flow's
# estimate: at a margin of 0 the routed top broke the 0.75 ns slew limit on
# 93 pins.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
export PRE_GLOBAL_PLACE_TCL = $(DESIGN_HOME)/scripts/control_place.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_HOME)/scripts/place_release_rx.tcl
export PRE_DETAIL_PLACE_TCL = $(DESIGN_HOME)/scripts/partition_antennas.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_HOME)/scripts/place_timing.tcl

# clock tree
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.25
export PRE_CTS_TCL = $(DESIGN_HOME)/scripts/trunk_rx.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_HOME)/scripts/tap_match.tcl
export HOLD_SLACK_MARGIN = 0.1

# global route
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_HOME)/scripts/grt_capacity_rx.tcl
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_HOME)/scripts/grt_repair_rx.tcl

# detailed route
export POST_DETAIL_ROUTE_TCL = $(DESIGN_HOME)/scripts/route_finish.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# eco
# Spare-cell clusters for metal-only fixes go in first, so that the slew
# repair's extraction and its count of router markers include their tie nets.
export SPARES_TCL = $(DESIGN_HOME)/scripts/eco_spares.tcl
# A top cluster holds six cells, which lie within 3 um of its spot (142.4 um
# to the farthest cell with 140 planned), so the plan leaves them 5 um of the
# 150 um reach rather than 10: 69 clusters then cover the top with the
# smallest mix at 1.84% of its cell area, where the 75 planned with 10 um
# took over the 2% that the spare cells may have.
export SPARE_SPREAD = 5
# Detailed routing can make a band wire longer than its global route, so
# slew is repaired once more on the routed database, with the margins of
# placement, and judged on sign-off's extraction, and so is setup.
export ECO_TCL = $(DESIGN_HOME)/scripts/eco_route.tcl
export ECO_ROUNDS = 2
# Setup is repaired there with 0.3 ns in hand, since flat timing reads the
# top's own paths about 0.2 ns tighter than the top's sign-off with the
# partition's views (release 1.0: +0.216 against +0.416 ns).
export ECO_SETUP_MARGIN = 0.3
# Hold is repaired there as well once it is under 0.05 ns, since the flow's
# final timing, which the route gate reads, put the top's worst scan-data hold
# 0.05 to 0.07 ns below this extraction's figure and under zero.
export ECO_HOLD_MARGIN = 0.05

# final
export POST_FINAL_REPORT_TCL = $(DESIGN_HOME)/scripts/final_timing.tcl
