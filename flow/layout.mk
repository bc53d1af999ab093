# Layout stages of both levels, run by OpenROAD-flow-scripts on the router

FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
LAYOUT_HOME := $(CURDIR)/flow
LAYOUT_BUILD := $(abspath $(BUILD))

STRIPE_NETLIST ?= $(LAYOUT_BUILD)/d2d_stripe/synth/d2d_stripe.v
STRIPE_SDC ?= $(CURDIR)/constraints/d2d_stripe.func.sdc
STRIPE_SHIFT_SDC ?= $(CURDIR)/constraints/d2d_stripe.shift.sdc
STRIPE_SYNTH ?= synth-stripe
TOP_NETLIST ?= $(LAYOUT_BUILD)/d2d_rx/synth/d2d_rx.v
TOP_SDC ?= $(CURDIR)/constraints/d2d_rx.func.sdc
TOP_SHIFT_SDC ?= $(CURDIR)/constraints/d2d_rx.shift.sdc
TOP_SYNTH ?= synth-top

STRIPE_PLACE := $(LAYOUT_BUILD)/d2d_stripe/place
STRIPE_VIEWS := $(LAYOUT_BUILD)/d2d_stripe/views
STRIPE_WORK := $(LAYOUT_BUILD)/d2d_stripe/orfs
STRIPE_RESULTS := $(STRIPE_WORK)/results/ihp-sg13g2/d2d_stripe/base
STRIPE_REPORTS := $(STRIPE_WORK)/reports/ihp-sg13g2/d2d_stripe/base
TOP_PLACE := $(LAYOUT_BUILD)/d2d_rx/place
TOP_WORK := $(LAYOUT_BUILD)/d2d_rx/orfs
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/d2d_rx/base
TOP_REPORTS := $(TOP_WORK)/reports/ihp-sg13g2/d2d_rx/base

# one call of the stock flow for a level: $(1) level, $(2) netlist, $(3) SDC, $(4) shift SDC
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_HOME)/$(1)/config.mk DESIGN_HOME=$(LAYOUT_HOME) \
  WORK_HOME=$(LAYOUT_BUILD)/$(1)/orfs OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(2) VERILOG_FILES=$(2) SDC_FILE=$(3) FUNC_SDC=$(3) SHIFT_SDC=$(4)

STRIPE_FLOW = $(call orfs,d2d_stripe,$(STRIPE_NETLIST),$(STRIPE_SDC),$(STRIPE_SHIFT_SDC))
TOP_FLOW = $(call orfs,d2d_rx,$(TOP_NETLIST),$(TOP_SDC),$(TOP_SHIFT_SDC))

# Settings of one stage: the lines of a level's config.mk under the stage's
# heading, or for placement all lines above the first of these headings.
STAGE_HEADINGS := clock tree|global route|detailed route|eco|final
stage_settings = awk '/^\# ($(STAGE_HEADINGS))$$/ { section = substr($$0, 3) } section == "$(2)"' \
  $(LAYOUT_HOME)/$(1)/config.mk

# scripts that a stage's settings name, and those that these source
named_scripts = $(addprefix $(LAYOUT_HOME)/,$(shell $(call stage_settings,$(1),$(2)) | grep -o 'scripts/[a-z_]*\.tcl'))
# the script that one variable of a stage's settings names: $(3) variable
setting_script = $(addprefix $(LAYOUT_HOME)/,$(shell $(call stage_settings,$(1),$(2)) \
  | sed -n 's|^export $(3) = $$(DESIGN_HOME)/\(scripts/[a-z_]*\.tcl\)$$|\1|p'))
stage_scripts = $(sort $(call named_scripts,$(1),$(2)) \
  $(addprefix $(LAYOUT_HOME)/scripts/,$(shell cat /dev/null $(call named_scripts,$(1),$(2)) \
    | grep -o 'scripts [a-z_]*\.tcl' | cut -d ' ' -f 2)))

STRIPE_INPUTS = $(STRIPE_NETLIST) $(STRIPE_SDC) $(LAYOUT_HOME)/layout.mk \
  $(call stage_scripts,d2d_stripe,) $(LAYOUT_HOME)/scripts/pin_rows.tcl $(wildcard tools/tools.mk)
STRIPE_VIEW_FILES = $(STRIPE_VIEWS)/d2d_stripe.lef \
  $(foreach corner,slow typ fast,$(STRIPE_VIEWS)/d2d_stripe_$(corner).lib)
TOP_INPUTS = $(TOP_NETLIST) $(TOP_SDC) $(LAYOUT_HOME)/layout.mk \
  $(call stage_scripts,d2d_rx,) $(LAYOUT_HOME)/scripts/pin_rows.tcl $(LAYOUT_HOME)/scripts/pins_rx.tcl \
  $(STRIPE_VIEW_FILES) $(wildcard tools/tools.mk)

# A stage runs again only when the content of its inputs changes. The stamp
# beside the output holds their hashes: $(1) stamp, $(2) inputs, $(3) output,
# $(4) the target that does the work, $(5) level and $(6) stage whose settings
# count too, and $(7) test knobs given on the command line, if any.
define run_if_changed
	@test -n "$(LAYOUT_EXE)" || { echo "LAYOUT_EXE is not set by tools/tools.mk"; exit 1; }
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) | sed 's|  $(CURDIR)/|  |; s|  $(LAYOUT_BUILD)/|  build/|'; \
	  echo "settings $$($(call stage_settings,$(5),$(6)) | sha256sum | cut -c 1-64)"; \
	  $(if $(strip $(7)),echo "knobs $(strip $(7))";) \
	  echo "tool $$($(LAYOUT_EXE) -version 2>&1 | head -n 1)"; } > $(1).new
	@if [ -f $(1) ] && [ -f $(3) ] && cmp -s $(1) $(1).new; then \
	  echo "$(notdir $(3)): inputs unchanged"; rm -f $(1).new; \
	else \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(4) && mv $(1).new $(1); \
	fi
endef

# partition placement
place-stripe: $(STRIPE_SYNTH)
	$(call run_if_changed,$(STRIPE_PLACE)/d2d_stripe.stamp,$(STRIPE_INPUTS),$(STRIPE_PLACE)/d2d_stripe.odb,place-stripe-run,d2d_stripe,)

place-stripe-run:
	rm -rf $(STRIPE_WORK) $(STRIPE_PLACE)/d2d_stripe.odb
	mkdir -p $(STRIPE_PLACE)
	set -o pipefail; $(STRIPE_FLOW) place 2>&1 | tee $(STRIPE_PLACE)/d2d_stripe.log
	$(STRIPE_FLOW) 3_place.odb.def 3_place.odb.v
	cp $(STRIPE_RESULTS)/3_place.odb.def $(STRIPE_PLACE)/d2d_stripe.def
	cp $(STRIPE_RESULTS)/3_place.odb.v $(STRIPE_PLACE)/d2d_stripe.v
	cp $(STRIPE_REPORTS)/3_place_timing.rpt $(STRIPE_PLACE)/d2d_stripe.timing.rpt
	cp $(STRIPE_RESULTS)/3_place.odb $(STRIPE_PLACE)/d2d_stripe.odb

# empties a stage's folder but for the stamp that waits for the stage's end
clear_stage = mkdir -p $(1) && find $(1) -mindepth 1 ! -name '*.stamp.new' -delete

# Knobs of the ECO stage given on the command line, which count in its stamp
ECO_KNOBS = $(foreach knob,ECO_SLEW_LIMIT ECO_ROUNDS,$(if $($(knob)),$(knob)=$($(knob))))

# Stages after placement, alike at both levels: $(1) level, $(2) target
# suffix, $(3) the variable that calls the flow. Each stage keeps its
# database, netlist, log and reports in build/LEVEL/STAGE and runs again
# when the stage before it or its own settings and scripts change.
define layout_stages
$(1)_RESULTS = $$(LAYOUT_BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base
$(1)_REPORTS = $$(LAYOUT_BUILD)/$(1)/orfs/reports/ihp-sg13g2/$(1)/base
$(1)_CTS_INPUTS = $$(LAYOUT_BUILD)/$(1)/place/$(1).stamp $$($(3)_SHIFT_SDC) $$(LAYOUT_HOME)/layout.mk \
  $$(call stage_scripts,$(1),clock tree)
$(1)_GRT_INPUTS = $$(LAYOUT_BUILD)/$(1)/cts/$(1).stamp $$(call stage_scripts,$(1),global route)
$(1)_ROUTE_INPUTS = $$(LAYOUT_BUILD)/$(1)/grt/$(1).stamp $$(call stage_scripts,$(1),detailed route)
$(1)_SPARES_SCRIPT = $$(call setting_script,$(1),eco,SPARES_TCL)
$(1)_ECO_SCRIPT = $$(call setting_script,$(1),eco,ECO_TCL)
$(1)_SPARES_STEM = $$(LAYOUT_BUILD)/$(1)/eco/$(1)$$(if $$($(1)_ECO_SCRIPT),.spares)
$(1)_ECO_INPUT = $$(if $$($(1)_SPARES_SCRIPT),$$($(1)_SPARES_STEM).odb,$$(LAYOUT_BUILD)/$(1)/route/$(1).odb)
$(1)_ECO_INPUTS = $$(LAYOUT_BUILD)/$(1)/route/$(1).stamp $$(call stage_scripts,$(1),eco) \
  $$(if $$($(1)_ECO_SCRIPT),$$(LAYOUT_HOME)/scripts/eco_extract.tcl)
$(1)_FINAL_INPUTS = $$(LAYOUT_BUILD)/$(1)/eco/$(1).stamp $$(call stage_scripts,$(1),final)
$(1)_GDS_INPUTS = $$(LAYOUT_BUILD)/$(1)/final/$(1).stamp $$($(3)_GDS)

# clock tree, then repair against it in both modes
cts-$(2): place-$(2)
	$$(call run_if_changed,$$(LAYOUT_BUILD)/$(1)/cts/$(1).stamp,$$($(1)_CTS_INPUTS),$$(LAYOUT_BUILD)/$(1)/cts/$(1).odb,cts-$(2)-run,$(1),clock tree)

cts-$(2)-run:
	rm -rf $$(addprefix $$(LAYOUT_BUILD)/$(1)/,grt route eco final)
	$$(call clear_stage,$$(LAYOUT_BUILD)/$(1)/cts)
	set -o pipefail; $$($(3)_FLOW) do-cts 2>&1 | tee $$(LAYOUT_BUILD)/$(1)/cts/$(1).log
	rm -f $$($(1)_RESULTS)/4_cts.odb.v
	$$($(3)_FLOW) 4_cts.odb.v
	cp $$($(1)_RESULTS)/4_cts.odb.v $$(LAYOUT_BUILD)/$(1)/cts/$(1).v
	cp $$($(1)_REPORTS)/4_cts_timing.rpt $$(LAYOUT_BUILD)/$(1)/cts/$(1).timing.rpt
	cp $$($(1)_RESULTS)/4_cts.odb $$(LAYOUT_BUILD)/$(1)/cts/$(1).odb

# global route with repair on its parasitics, judged before detailed routing
grt-$(2): cts-$(2)
	$$(call run_if_changed,$$(LAYOUT_BUILD)/$(1)/grt/$(1).stamp,$$($(1)_GRT_INPUTS),$$(LAYOUT_BUILD)/$(1)/grt/$(1).odb,grt-$(2)-run,$(1),global route)

grt-$(2)-run:
	rm -rf $$(addprefix $$(LAYOUT_BUILD)/$(1)/,route eco final)
	$$(call clear_stage,$$(LAYOUT_BUILD)/$(1)/grt)
	set -o pipefail; $$($(3)_FLOW) do-grt 2>&1 | tee $$(LAYOUT_BUILD)/$(1)/grt/$(1).log
	cp $$($(1)_REPORTS)/congestion.rpt $$(LAYOUT_BUILD)/$(1)/grt/$(1).congestion.rpt
	cp $$($(1)_REPORTS)/5_grt_timing.rpt $$(LAYOUT_BUILD)/$(1)/grt/$(1).timing.rpt
	cp $$($(1)_RESULTS)/5_1_grt.odb $$(LAYOUT_BUILD)/$(1)/grt/$(1).odb

# detailed route, antenna repair and filler cells
route-$(2): grt-$(2)
	$$(call run_if_changed,$$(LAYOUT_BUILD)/$(1)/route/$(1).stamp,$$($(1)_ROUTE_INPUTS),$$(LAYOUT_BUILD)/$(1)/route/$(1).odb,route-$(2)-run,$(1),detailed route)

route-$(2)-run:
	rm -rf $$(addprefix $$(LAYOUT_BUILD)/$(1)/,eco final)
	$$(call clear_stage,$$(LAYOUT_BUILD)/$(1)/route)
	set -o pipefail; $$($(3)_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc 2>&1 \
	  | tee $$(LAYOUT_BUILD)/$(1)/route/$(1).log
	cp $$($(1)_REPORTS)/5_route_drc.rpt $$($(1)_REPORTS)/drt_antennas.log $$(LAYOUT_BUILD)/$(1)/route/
	test ! -f $$($(1)_REPORTS)/5_route_markers.rpt || cp $$($(1)_REPORTS)/5_route_markers.rpt $$(LAYOUT_BUILD)/$(1)/route/
	cp $$($(1)_RESULTS)/5_route.odb $$(LAYOUT_BUILD)/$(1)/route/$(1).odb

# Changes to the routed database that the level's settings name: first the
# spare cells (SPARES_TCL), with their tie nets routed, then slew and load
# repair (ECO_TCL), judged on sign-off's extraction. The final stage starts
# from the database that this stage puts in place of the route's in the
# results folder, and build/LEVEL/route keeps the route's own.
eco-$(2): route-$(2)
	$$(call run_if_changed,$$(LAYOUT_BUILD)/$(1)/eco/$(1).stamp,$$($(1)_ECO_INPUTS),$$(LAYOUT_BUILD)/$(1)/eco/$(1).odb,eco-$(2)-run,$(1),eco,$$(ECO_KNOBS))

eco-$(2)-run:
	rm -rf $$(addprefix $$(LAYOUT_BUILD)/$(1)/,final)
	$$(call clear_stage,$$(LAYOUT_BUILD)/$(1)/eco)
ifeq ($$($(1)_SPARES_SCRIPT)$$($(1)_ECO_SCRIPT),)
	echo "No ECO is set for $(1), so the routed database passes unchanged." | tee $$(LAYOUT_BUILD)/$(1)/eco/$(1).rpt
	cp $$(LAYOUT_BUILD)/$(1)/route/$(1).odb $$(LAYOUT_BUILD)/$(1)/eco/$(1).odb
endif
ifneq ($$($(1)_SPARES_SCRIPT),)
	set -o pipefail; $$($(3)_FLOW) run RUN_SCRIPT=$$($(1)_SPARES_SCRIPT) RUN_LOG_NAME_STEM=eco_spares \
	  ECO_INPUT=$$(LAYOUT_BUILD)/$(1)/route/$(1).odb ECO_OUTPUT=$$($(1)_SPARES_STEM).odb \
	  ECO_REPORT=$$($(1)_SPARES_STEM).rpt 2>&1 | tee $$($(1)_SPARES_STEM).log
endif
ifneq ($$($(1)_ECO_SCRIPT),)
	set -o pipefail; $$($(3)_FLOW) run RUN_SCRIPT=$$($(1)_ECO_SCRIPT) RUN_LOG_NAME_STEM=eco OPENROAD=$$(OPENROAD) \
	  ECO_INPUT=$$($(1)_ECO_INPUT) ECO_OUTPUT=$$(LAYOUT_BUILD)/$(1)/eco/$(1).odb \
	  ECO_REPORT=$$(LAYOUT_BUILD)/$(1)/eco/$(1).rpt ECO_EXTRACT=$$(LAYOUT_HOME)/scripts/eco_extract.tcl \
	  ECO_SLEW_LIMIT=$$(ECO_SLEW_LIMIT) 2>&1 | tee $$(LAYOUT_BUILD)/$(1)/eco/$(1).log
endif
	cp $$(LAYOUT_BUILD)/$(1)/eco/$(1).odb $$($(1)_RESULTS)/5_route.odb

# extracted timing in both modes, the final database, DEF, netlist and picture
final-$(2): eco-$(2)
	$$(call run_if_changed,$$(LAYOUT_BUILD)/$(1)/final/$(1).stamp,$$($(1)_FINAL_INPUTS),$$(LAYOUT_BUILD)/$(1)/final/$(1).odb,final-$(2)-run,$(1),final)

final-$(2)-run:
	$$(call clear_stage,$$(LAYOUT_BUILD)/$(1)/final)
	set -o pipefail; $$($(3)_FLOW) do-finish 2>&1 | tee $$(LAYOUT_BUILD)/$(1)/final/$(1).log
	cp $$($(1)_RESULTS)/6_final.def $$(LAYOUT_BUILD)/$(1)/final/$(1).def
	cp $$($(1)_RESULTS)/6_final.v $$(LAYOUT_BUILD)/$(1)/final/$(1).v
	cp $$($(1)_REPORTS)/6_final_timing.rpt $$(LAYOUT_BUILD)/$(1)/final/$(1).timing.rpt
	$$($(3)_FLOW) run RUN_SCRIPT=$$(LAYOUT_HOME)/scripts/picture.tcl RUN_LOG_NAME_STEM=picture \
	  OPENROAD_EXE="env QT_QPA_PLATFORM=offscreen $$(OPENROAD)" \
	  PICTURE_DEF=$$(LAYOUT_BUILD)/$(1)/final/$(1).def PICTURE=$$(LAYOUT_BUILD)/$(1)/final/$(1).png
	test -s $$(LAYOUT_BUILD)/$(1)/final/$(1).png
	cp $$($(1)_RESULTS)/6_final.odb $$(LAYOUT_BUILD)/$(1)/final/$(1).odb

# layout of every cell and macro merged into one GDS
gds-$(2): final-$(2)
	$$(call run_if_changed,$$(LAYOUT_BUILD)/$(1)/final/$(1).gds.stamp,$$($(1)_GDS_INPUTS),$$(LAYOUT_BUILD)/$(1)/final/$(1).gds,gds-$(2)-run,$(1),final)

gds-$(2)-run:
	rm -f $$(LAYOUT_BUILD)/$(1)/final/$(1).gds $$($(1)_RESULTS)/6_final.gds $$($(1)_RESULTS)/6_1_merged.gds
	set -o pipefail; $$($(3)_FLOW) do-gds 2>&1 | tee $$(LAYOUT_BUILD)/$(1)/final/$(1).gds.log
	cp $$($(1)_RESULTS)/6_final.gds $$(LAYOUT_BUILD)/$(1)/final/$(1).gds

.PHONY: cts-$(2) cts-$(2)-run grt-$(2) grt-$(2)-run route-$(2) route-$(2)-run eco-$(2) eco-$(2)-run final-$(2) \
  final-$(2)-run gds-$(2) gds-$(2)-run
endef

# The ECO's own checks, each seen to fail on a bad input: a missing database,
# one round under a slew limit of 0.5 ns, which leaves pins over it, a supply
# shape on a signal pin, which no reroute clears, and a setup miss with no
# round to repair it. Each must fail with its own message. The spare step must
# fail on a missing database, on the same short and on a database that holds
# spares already.
ECO_SELFTEST := $(LAYOUT_BUILD)/d2d_rx/eco_selftest
eco_selftest_run = $(TOP_FLOW) run RUN_SCRIPT=$(LAYOUT_HOME)/scripts/eco_route.tcl RUN_LOG_NAME_STEM=eco_selftest_$(1) \
  OPENROAD=$(OPENROAD) ECO_INPUT=$(2) ECO_OUTPUT=$(ECO_SELFTEST)/$(1).odb ECO_REPORT=$(ECO_SELFTEST)/$(1).rpt \
  ECO_EXTRACT=$(LAYOUT_HOME)/scripts/eco_extract.tcl $(3) > $(ECO_SELFTEST)/$(1).log 2>&1
spares_selftest_run = $(TOP_FLOW) run RUN_SCRIPT=$(LAYOUT_HOME)/scripts/eco_spares.tcl \
  RUN_LOG_NAME_STEM=eco_selftest_spares_$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(ECO_SELFTEST)/spares_$(1).odb \
  ECO_REPORT=$(ECO_SELFTEST)/spares_$(1).rpt > $(ECO_SELFTEST)/spares_$(1).log 2>&1

eco-selftest: eco-top
	rm -rf $(ECO_SELFTEST)
	mkdir -p $(ECO_SELFTEST)
	! $(call eco_selftest_run,missing,$(ECO_SELFTEST)/missing.odb,)
	grep '^FAIL missing input' $(ECO_SELFTEST)/missing.log
	! $(call eco_selftest_run,one_round,$(LAYOUT_BUILD)/d2d_rx/route/d2d_rx.odb,ECO_SLEW_LIMIT=0.5 ECO_ROUNDS=1)
	grep '^FAIL .* pins over their slew limit' $(ECO_SELFTEST)/one_round.rpt
	SHORT_INPUT=$(LAYOUT_BUILD)/d2d_rx/route/d2d_rx.odb SHORT_OUTPUT=$(ECO_SELFTEST)/short_input.odb \
	  $(LAYOUT_EXE) -no_init -exit $(CURDIR)/tests/cases/eco_short.tcl
	! $(call eco_selftest_run,short,$(ECO_SELFTEST)/short_input.odb,ECO_SLEW_LIMIT=0.5)
	grep '^FAIL the router left' $(ECO_SELFTEST)/short.rpt
	! $(call eco_selftest_run,tight,$(LAYOUT_BUILD)/d2d_rx/eco/d2d_rx.spares.odb,FUNC_SDC=$(CURDIR)/tests/cases/eco_tight.sdc ECO_ROUNDS=0)
	grep '^FAIL setup slack' $(ECO_SELFTEST)/tight.rpt
	! $(call spares_selftest_run,missing,$(ECO_SELFTEST)/missing.odb)
	grep '^FAIL missing input' $(ECO_SELFTEST)/spares_missing.log
	! $(call spares_selftest_run,short,$(ECO_SELFTEST)/short_input.odb)
	grep '^FAIL the router left' $(ECO_SELFTEST)/spares_short.rpt
	! $(call spares_selftest_run,twice,$(LAYOUT_BUILD)/d2d_rx/eco/d2d_rx.spares.odb)
	grep 'spare cells: the block holds spare cells already' $(ECO_SELFTEST)/spares_twice.log

.PHONY: eco-selftest

STRIPE_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds
TOP_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
  $(LAYOUT_BUILD)/d2d_stripe/final/d2d_stripe.gds

$(eval $(call layout_stages,d2d_stripe,stripe,STRIPE))
$(eval $(call layout_stages,d2d_rx,top,TOP))

# the top merges the partition's layout
gds-top: gds-stripe

cts: cts-stripe cts-top
grt: grt-stripe grt-top
eco: eco-stripe eco-top
route: final-stripe final-top
gds: gds-stripe gds-top

.PHONY: cts grt eco route gds

# partition views, each corner in a session of its own
abstract-stripe: final-stripe
	$(call run_if_changed,$(STRIPE_VIEWS)/d2d_stripe.stamp,$(LAYOUT_BUILD)/d2d_stripe/final/d2d_stripe.stamp $(LAYOUT_HOME)/scripts/abstract.tcl $(LAYOUT_HOME)/scripts/lef_obstruction.tcl,$(STRIPE_VIEWS)/d2d_stripe_fast.lib,abstract-stripe-run,d2d_stripe,final)

abstract-stripe-run:
	rm -f $(STRIPE_VIEW_FILES)
	for corner in slow typ fast; do \
	  $(STRIPE_FLOW) run RUN_SCRIPT=$(LAYOUT_HOME)/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    CORNERS=$$corner VIEWS_DIR=$(STRIPE_VIEWS) || exit 1; \
	done
	ls $(STRIPE_VIEW_FILES) >/dev/null

# top placement with four instances of the partition's views
place-top: abstract-stripe $(TOP_SYNTH)
	$(call run_if_changed,$(TOP_PLACE)/d2d_rx.stamp,$(TOP_INPUTS),$(TOP_PLACE)/d2d_rx.odb,place-top-run,d2d_rx,)

place-top-run:
	rm -rf $(TOP_WORK) $(TOP_PLACE)/d2d_rx.odb
	mkdir -p $(TOP_PLACE)
	set -o pipefail; $(TOP_FLOW) place 2>&1 | tee $(TOP_PLACE)/d2d_rx.log
	$(TOP_FLOW) 3_place.odb.def 3_place.odb.v
	cp $(TOP_RESULTS)/3_place.odb.def $(TOP_PLACE)/d2d_rx.def
	cp $(TOP_RESULTS)/3_place.odb.v $(TOP_PLACE)/d2d_rx.v
	cp $(TOP_REPORTS)/3_place_timing.rpt $(TOP_PLACE)/d2d_rx.timing.rpt
	cp $(TOP_RESULTS)/3_place.odb $(TOP_PLACE)/d2d_rx.odb

place: place-stripe place-top

# floorplan and scan targets on both placed levels, read from the DEF by an open tool
check_level = $(call orfs,$(1),$(2),$(3)) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
  RUN_LOG_NAME_STEM=check_floorplan OPENROAD_EXE=$(OPENROAD) \
  CHECK_DEF=$(LAYOUT_BUILD)/$(1)/place/$(1).def CHECK_LIMITS=$(CURDIR)/signoff/$(1).limits.toml

check-floorplan: place
	@status=0; \
	$(call check_level,d2d_stripe,$(STRIPE_NETLIST),$(STRIPE_SDC)) || status=1; \
	$(call check_level,d2d_rx,$(TOP_NETLIST),$(TOP_SDC)) || status=1; \
	exit $$status

.PHONY: place place-stripe place-stripe-run abstract-stripe abstract-stripe-run place-top place-top-run check-floorplan

# Spare cells of both final levels, checked on the DEF, and the check seen
# to fail on three bad copies of the top's final DEF and on a DEF that is
# missing
SPARE_CHECK := $(LAYOUT_BUILD)/spare_check
KIT_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
STRIPE_SPARE_LEFS := $(KIT_LEF) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
TOP_SPARE_LEFS := $(KIT_LEF) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  $(STRIPE_VIEWS)/d2d_stripe.lef
spare_check = $(PYTHON_EXE) scripts/check_spares.py $(1) $(2) > $(3) 2>&1

spare-check:
	mkdir -p $(SPARE_CHECK)
	@status=0; \
	$(call spare_check,$(LAYOUT_BUILD)/d2d_stripe/final/d2d_stripe.def,$(STRIPE_SPARE_LEFS),$(SPARE_CHECK)/d2d_stripe.log) || status=1; \
	$(call spare_check,$(LAYOUT_BUILD)/d2d_rx/final/d2d_rx.def,$(TOP_SPARE_LEFS),$(SPARE_CHECK)/d2d_rx.log) || status=1; \
	cat $(SPARE_CHECK)/d2d_stripe.log $(SPARE_CHECK)/d2d_rx.log; \
	exit $$status

spare-selftest:
	rm -rf $(SPARE_CHECK)/selftest
	mkdir -p $(SPARE_CHECK)/selftest
	$(PYTHON_EXE) tests/cases/spare_bad.py $(LAYOUT_BUILD)/d2d_rx/final/d2d_rx.def $(SPARE_CHECK)/selftest $(TOP_SPARE_LEFS)
	! $(call spare_check,$(SPARE_CHECK)/selftest/missing_cluster.def,$(TOP_SPARE_LEFS),$(SPARE_CHECK)/selftest/missing_cluster.log)
	grep '^FAIL .* from the nearest cluster' $(SPARE_CHECK)/selftest/missing_cluster.log
	! $(call spare_check,$(SPARE_CHECK)/selftest/driving_output.def,$(TOP_SPARE_LEFS),$(SPARE_CHECK)/selftest/driving_output.log)
	grep '^FAIL spare output' $(SPARE_CHECK)/selftest/driving_output.log
	! $(call spare_check,$(SPARE_CHECK)/selftest/open_input.def,$(TOP_SPARE_LEFS),$(SPARE_CHECK)/selftest/open_input.log)
	grep '^FAIL spare input' $(SPARE_CHECK)/selftest/open_input.log
	! $(call spare_check,$(SPARE_CHECK)/selftest/absent.def,$(TOP_SPARE_LEFS),$(SPARE_CHECK)/selftest/absent.log)
	grep "^FAIL can't check" $(SPARE_CHECK)/selftest/absent.log

.PHONY: spare-check spare-selftest

# Slack after routing, in both modes at both corners, and the router's
# markers of both levels, from the stages' reports in the build folder. An
# item that fails must be listed in signoff/pending.
ROUTE_GATE := $(LAYOUT_BUILD)/route_gate
route_gate = $(PYTHON_EXE) $(CURDIR)/scripts/route_gate.py --build $(1) --pending $(2) $(LEVELS) > $(3) 2>&1

route-gate:
	mkdir -p $(ROUTE_GATE)
	$(call route_gate,$(LAYOUT_BUILD),signoff/pending,$(ROUTE_GATE)/result.txt) || { cat $(ROUTE_GATE)/result.txt; exit 1; }
	cat $(ROUTE_GATE)/result.txt

# The gate on copies of this build's reports, which must pass as they are,
# and on copies with a negative hold slack and markers left by the top's
# route, with each listed and unlisted in a pending file of the test's own.
# A stale row, a row without a reason, a line that can't be read and a
# missing report fail, listed or not.
ROUTE_GATE_TEST := $(ROUTE_GATE)/selftest
ROUTE_GATE_REPORTS := d2d_stripe/final/d2d_stripe.timing.rpt d2d_stripe/route/d2d_stripe.log d2d_stripe/eco/d2d_stripe.rpt \
  d2d_rx/final/d2d_rx.timing.rpt d2d_rx/route/d2d_rx.log d2d_rx/eco/d2d_rx.rpt
route_gate_copy = rm -rf $(ROUTE_GATE_TEST)/$(1) && mkdir -p $(ROUTE_GATE_TEST)/$(1) \
  && cd $(LAYOUT_BUILD) && cp --parents $(ROUTE_GATE_REPORTS) $(ROUTE_GATE_TEST)/$(1)
route_gate_case = $(call route_gate,$(ROUTE_GATE_TEST)/$(1),$(ROUTE_GATE_TEST)/$(1).pending,$(ROUTE_GATE_TEST)/$(1).txt)
NEGATIVE_HOLD := s/^\(shift_fast \+hold \+worst \+\)[-0-9.]\+/\1-0.012/
TOP_MARKERS := s/^\(Router markers left after mending:\) [0-9]\+$$/\1 3/
SLACK_ITEM := route_slack/d2d_stripe/shift/fast/hold
MARKERS_ITEM := route_markers/d2d_rx/route

route-gate-selftest:
	rm -rf $(ROUTE_GATE_TEST)
	mkdir -p $(ROUTE_GATE_TEST)
	$(call route_gate_copy,clean)
	touch $(ROUTE_GATE_TEST)/clean.pending
	$(call route_gate_case,clean)
	grep '^route gate PASS' $(ROUTE_GATE_TEST)/clean.txt
	$(call route_gate_copy,bad)
	sed -i '$(NEGATIVE_HOLD)' $(ROUTE_GATE_TEST)/bad/d2d_stripe/final/d2d_stripe.timing.rpt
	sed -i '$(TOP_MARKERS)' $(ROUTE_GATE_TEST)/bad/d2d_rx/route/d2d_rx.log
	! cmp -s $(LAYOUT_BUILD)/d2d_stripe/final/d2d_stripe.timing.rpt $(ROUTE_GATE_TEST)/bad/d2d_stripe/final/d2d_stripe.timing.rpt
	! cmp -s $(LAYOUT_BUILD)/d2d_rx/route/d2d_rx.log $(ROUTE_GATE_TEST)/bad/d2d_rx/route/d2d_rx.log
	touch $(ROUTE_GATE_TEST)/bad.pending
	! $(call route_gate_case,bad)
	grep '^FAIL $(SLACK_ITEM)  worst -0.012 ns$$' $(ROUTE_GATE_TEST)/bad.txt
	grep '^FAIL $(MARKERS_ITEM)  3 markers$$' $(ROUTE_GATE_TEST)/bad.txt
		cp -r $(ROUTE_GATE_TEST)/bad $(ROUTE_GATE_TEST)/listed
	printf '%s\n' 'd2d_rx:drc  a row of the sign-off command, which the gate leaves alone' \
	  '$(SLACK_ITEM)  hold at a scan output' '$(MARKERS_ITEM)  three shorts' > $(ROUTE_GATE_TEST)/listed.pending
	$(call route_gate_case,listed)
	grep '^OPEN $(SLACK_ITEM) ' $(ROUTE_GATE_TEST)/listed.txt
	grep '^OPEN $(MARKERS_ITEM) ' $(ROUTE_GATE_TEST)/listed.txt
	grep '^route gate OPEN' $(ROUTE_GATE_TEST)/listed.txt
	cp -r $(ROUTE_GATE_TEST)/bad $(ROUTE_GATE_TEST)/unlisted
	printf '%s\n' 'route_markers/*  three shorts' > $(ROUTE_GATE_TEST)/unlisted.pending
	! $(call route_gate_case,unlisted)
	grep '^FAIL $(SLACK_ITEM)  worst -0.012 ns$$' $(ROUTE_GATE_TEST)/unlisted.txt
	grep '^OPEN $(MARKERS_ITEM) ' $(ROUTE_GATE_TEST)/unlisted.txt
	cp -r $(ROUTE_GATE_TEST)/clean $(ROUTE_GATE_TEST)/stale
	printf '%s\n' '$(SLACK_ITEM)  hold at a scan output' > $(ROUTE_GATE_TEST)/stale.pending
	! $(call route_gate_case,stale)
	grep '^FAIL .* line 1: nothing fails under $(SLACK_ITEM)' $(ROUTE_GATE_TEST)/stale.txt
	cp -r $(ROUTE_GATE_TEST)/bad $(ROUTE_GATE_TEST)/bare
	printf '%s\n' '$(SLACK_ITEM)' '$(MARKERS_ITEM)  three shorts' > $(ROUTE_GATE_TEST)/bare.pending
	! $(call route_gate_case,bare)
	grep '^FAIL .* line 1: $(SLACK_ITEM) gives no reason' $(ROUTE_GATE_TEST)/bare.txt
	$(call route_gate_copy,unread)
	sed -i 's/^\(slow \+setup \+worst \+\)[-0-9.]\+/\1n\/a/' $(ROUTE_GATE_TEST)/unread/d2d_stripe/final/d2d_stripe.timing.rpt
	printf '%s\n' 'route_slack  anything' > $(ROUTE_GATE_TEST)/unread.pending
	! $(call route_gate_case,unread)
	grep "^FAIL can't judge d2d_stripe: .*:[0-9]*: can't read 'slow  *setup worst  *n/a" $(ROUTE_GATE_TEST)/unread.txt
	$(call route_gate_copy,missing)
	rm $(ROUTE_GATE_TEST)/missing/d2d_rx/route/d2d_rx.log
	printf '%s\n' 'route_markers  anything' > $(ROUTE_GATE_TEST)/missing.pending
	! $(call route_gate_case,missing)
	grep "^FAIL can't judge d2d_rx: .*d2d_rx.log is missing" $(ROUTE_GATE_TEST)/missing.txt
	@echo "route gate self-test: the clean copy passed, the listed items were open, every other case failed as it should"

.PHONY: route-gate route-gate-selftest
