# Layout stages of both levels, run by OpenROAD-flow-scripts on the router

FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
LAYOUT_HOME := $(CURDIR)/flow
LAYOUT_BUILD := $(abspath $(BUILD))

STRIPE_NETLIST ?= $(LAYOUT_BUILD)/d2d_stripe/synth/d2d_stripe.v
STRIPE_SDC ?= $(CURDIR)/constraints/d2d_stripe.func.sdc
STRIPE_SYNTH ?= synth-stripe
TOP_NETLIST ?= $(LAYOUT_BUILD)/d2d_rx/synth/d2d_rx.v
TOP_SDC ?= $(CURDIR)/constraints/d2d_rx.func.sdc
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

# one call of the stock flow for a level: $(1) level, $(2) netlist, $(3) SDC
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_HOME)/$(1)/config.mk DESIGN_HOME=$(LAYOUT_HOME) \
  WORK_HOME=$(LAYOUT_BUILD)/$(1)/orfs OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(2) VERILOG_FILES=$(2) SDC_FILE=$(3)

STRIPE_FLOW = $(call orfs,d2d_stripe,$(STRIPE_NETLIST),$(STRIPE_SDC))
TOP_FLOW = $(call orfs,d2d_rx,$(TOP_NETLIST),$(TOP_SDC))

# scripts that a level's settings name, and those they source
level_scripts = $(addprefix $(LAYOUT_HOME)/,$(shell grep -o 'scripts/[a-z_]*\.tcl' $(LAYOUT_HOME)/$(1)/config.mk)) \
  $(LAYOUT_HOME)/scripts/pin_rows.tcl
STRIPE_INPUTS = $(STRIPE_NETLIST) $(STRIPE_SDC) $(LAYOUT_HOME)/layout.mk $(LAYOUT_HOME)/d2d_stripe/config.mk \
  $(call level_scripts,d2d_stripe) $(wildcard tools/tools.mk)
STRIPE_VIEW_FILES = $(STRIPE_VIEWS)/d2d_stripe.lef \
  $(foreach corner,slow typ fast,$(STRIPE_VIEWS)/d2d_stripe_$(corner).lib)
TOP_INPUTS = $(TOP_NETLIST) $(TOP_SDC) $(LAYOUT_HOME)/layout.mk $(LAYOUT_HOME)/d2d_rx/config.mk \
  $(call level_scripts,d2d_rx) $(LAYOUT_HOME)/scripts/pins_rx.tcl $(STRIPE_VIEW_FILES) $(wildcard tools/tools.mk)

# A stage runs again only when the content of its inputs changes. The stamp
# beside the output holds their hashes: $(1) stamp, $(2) inputs, $(3) output,
# $(4) the target that does the work.
define run_if_changed
	@test -n "$(LAYOUT_EXE)" || { echo "LAYOUT_EXE is not set by tools/tools.mk"; exit 1; }
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) | sed 's|  $(CURDIR)/|  |; s|  $(LAYOUT_BUILD)/|  build/|'; echo "tool $$($(LAYOUT_EXE) -version 2>&1 | head -n 1)"; } > $(1).new
	@if [ -f $(1) ] && [ -f $(3) ] && cmp -s $(1) $(1).new; then \
	  echo "$(notdir $(3)): inputs unchanged"; rm -f $(1).new; \
	else \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(4) && mv $(1).new $(1); \
	fi
endef

# partition placement
place-stripe: $(STRIPE_SYNTH)
	$(call run_if_changed,$(STRIPE_PLACE)/d2d_stripe.stamp,$(STRIPE_INPUTS),$(STRIPE_PLACE)/d2d_stripe.odb,place-stripe-run)

place-stripe-run:
	rm -rf $(STRIPE_WORK) $(STRIPE_PLACE)/d2d_stripe.odb
	mkdir -p $(STRIPE_PLACE)
	set -o pipefail; $(STRIPE_FLOW) place 2>&1 | tee $(STRIPE_PLACE)/d2d_stripe.log
	$(STRIPE_FLOW) 3_place.odb.def 3_place.odb.v
	cp $(STRIPE_RESULTS)/3_place.odb.def $(STRIPE_PLACE)/d2d_stripe.def
	cp $(STRIPE_RESULTS)/3_place.odb.v $(STRIPE_PLACE)/d2d_stripe.v
	cp $(STRIPE_REPORTS)/3_place_timing.rpt $(STRIPE_PLACE)/d2d_stripe.timing.rpt
	cp $(STRIPE_RESULTS)/3_place.odb $(STRIPE_PLACE)/d2d_stripe.odb

# partition views, each corner in a session of its own
abstract-stripe: place-stripe
	$(call run_if_changed,$(STRIPE_VIEWS)/d2d_stripe.stamp,$(STRIPE_PLACE)/d2d_stripe.stamp $(LAYOUT_HOME)/d2d_stripe/config.mk $(LAYOUT_HOME)/scripts/abstract.tcl,$(STRIPE_VIEWS)/d2d_stripe_fast.lib,abstract-stripe-run)

abstract-stripe-run:
	rm -f $(STRIPE_VIEW_FILES)
	for corner in slow typ fast; do \
	  $(STRIPE_FLOW) run RUN_SCRIPT=$(LAYOUT_HOME)/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    CORNERS=$$corner VIEWS_DIR=$(STRIPE_VIEWS) || exit 1; \
	done
	ls $(STRIPE_VIEW_FILES) >/dev/null

# top placement with four instances of the partition's views
place-top: abstract-stripe $(TOP_SYNTH)
	$(call run_if_changed,$(TOP_PLACE)/d2d_rx.stamp,$(TOP_INPUTS),$(TOP_PLACE)/d2d_rx.odb,place-top-run)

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
