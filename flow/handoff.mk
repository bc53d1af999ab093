# Hand-off views of both routed levels

HANDOFF := $(LAYOUT_BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
# timing sessions at once, one thread each
HANDOFF_JOBS ?= 2

HANDOFF_VIEWS := d2d_rx.gds d2d_rx.lef \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),d2d_rx_$(mode)_$(corner).lib)) \
  $(foreach level,$(LEVELS),$(level).v $(level).pg.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(level).$(mode).sdc)) \
  d2d_stripe.lef $(foreach corner,$(HANDOFF_CORNERS),d2d_stripe_$(corner).lib)

handoff_flow = $(if $(filter d2d_rx,$(1)),$(TOP_FLOW),$(STRIPE_FLOW))

# One session of a hand-off script: $(1) level, $(2) script, $(3) view, $(4)
# settings. The flow's run target does not pass the script's exit status, so
# a view counts only once its file is there and not empty.
define handoff_session
	@mkdir -p $(HANDOFF)/logs
	@rm -f $(3) $(3).part
	$(call handoff_flow,$(1)) run RUN_SCRIPT=$(LAYOUT_HOME)/scripts/$(2) RUN_LOG_NAME_STEM=handoff_$(notdir $(3)) \
	  NUM_CORES=1 HANDOFF_OUT=$(3).part $(4) > $(HANDOFF)/logs/$(notdir $(3)).log 2>&1
	@test -s $(3).part || { echo "FAIL $(notdir $(3)) was not written, see $(HANDOFF)/logs/$(notdir $(3)).log"; exit 1; }
	@mv $(3).part $(3)
endef

# netlists, parasitics and constraints of one level
define handoff_level
$(HANDOFF)/$(1).v: $(LAYOUT_BUILD)/$(1)/final/$(1).odb $(LAYOUT_HOME)/scripts/handoff_netlist.tcl
	$$(call handoff_session,$(1),handoff_netlist.tcl,$$@,HANDOFF_DB=$$< HANDOFF_SUPPLY=0)

$(HANDOFF)/$(1).pg.v: $(LAYOUT_BUILD)/$(1)/final/$(1).odb $(LAYOUT_HOME)/scripts/handoff_netlist.tcl
	$$(call handoff_session,$(1),handoff_netlist.tcl,$$@,HANDOFF_DB=$$< HANDOFF_SUPPLY=1)

$(HANDOFF)/$(1)_%.spef: $(LAYOUT_BUILD)/$(1)/final/$(1).def $(LAYOUT_HOME)/scripts/handoff_spef.tcl
	$$(call handoff_session,$(1),handoff_spef.tcl,$$@,OPENROAD_EXE=$$(OPENROAD) HANDOFF_CORNER=$$* HANDOFF_DEF=$$<)

$(HANDOFF)/$(1).%.sdc: $(CURDIR)/constraints/$(1).%.sdc $(LAYOUT_BUILD)/$(1)/final/$(1).odb \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)_$(corner).spef) $(LAYOUT_HOME)/scripts/handoff_sdc.tcl
	$$(call handoff_session,$(1),handoff_sdc.tcl,$$@,HANDOFF_SDC=$$< HANDOFF_DB=$(LAYOUT_BUILD)/$(1)/final/$(1).odb \
	  HANDOFF_SPEF=$(HANDOFF)/$(1)_CORNER.spef)
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

# top's timing model in one mode, one corner a session
define handoff_model
$(HANDOFF)/d2d_rx_$(1)_%.lib: $(HANDOFF)/d2d_rx_%.spef $(LAYOUT_BUILD)/d2d_rx/final/d2d_rx.odb \
  $(CURDIR)/constraints/d2d_rx.$(1).sdc $(STRIPE_VIEW_FILES) $(LAYOUT_HOME)/scripts/handoff_liberty.tcl
	$$(call handoff_session,d2d_rx,handoff_liberty.tcl,$$@,HANDOFF_CORNER=$$* HANDOFF_MODE=$(1) \
	  HANDOFF_SPEF=$$< HANDOFF_DB=$(LAYOUT_BUILD)/d2d_rx/final/d2d_rx.odb HANDOFF_SDC=$(CURDIR)/constraints/d2d_rx.$(1).sdc)
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_model,$(mode))))

$(HANDOFF)/d2d_rx.lef: $(LAYOUT_BUILD)/d2d_rx/final/d2d_rx.odb $(LAYOUT_HOME)/scripts/handoff_lef.tcl $(LAYOUT_HOME)/scripts/lef_obstruction.tcl
	$(call handoff_session,d2d_rx,handoff_lef.tcl,$@,HANDOFF_DB=$<)

# merged GDS, copied once its hierarchy is checked
$(HANDOFF)/d2d_rx.gds: $(LAYOUT_BUILD)/d2d_rx/final/d2d_rx.gds $(LAYOUT_HOME)/scripts/handoff_gds.py
	@mkdir -p $(HANDOFF)/logs
	rm -f $@
	set -o pipefail; $(PYTHON_EXE) $(LAYOUT_HOME)/scripts/handoff_gds.py $< d2d_rx | tee $(HANDOFF)/logs/d2d_rx.gds.log
	cp $< $@

# partition views as the top read them
$(HANDOFF)/d2d_stripe.lef: $(STRIPE_VIEWS)/d2d_stripe.lef
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/d2d_stripe_%.lib: $(STRIPE_VIEWS)/d2d_stripe_%.lib
	@mkdir -p $(HANDOFF)
	cp $< $@

handoff-views: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))

# the check's stage chain on a made-up build folder, spoiled four ways
handoff-selftest:
	$(PYTHON_EXE) $(CURDIR)/tests/cases/handoff_chain.py $(HANDOFF)/selftest

handoff: gds abstract-stripe handoff-selftest
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views
	set -o pipefail; $(PYTHON_EXE) $(LAYOUT_HOME)/scripts/handoff_check.py $(HANDOFF) $(LAYOUT_BUILD) $(HANDOFF_VIEWS) \
	  | tee $(HANDOFF)/logs/check.log

.PHONY: handoff handoff-views handoff-selftest
