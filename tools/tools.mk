# Tools and their rules: synthesis, equivalence and simulation

GATESYN_EXE ?= gatesyn
EQCHECK_EXE ?= eqcheck
SIMULATOR_EXE ?= poppy
# The layout flow takes this as OPENROAD_EXE.
LAYOUT_EXE ?= laypnr

BUILD ?= build
THREADS ?= 8

# Kit views at the slow corner
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LIB_SLOW = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_256X48_LIB_SLOW = $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
SRAM_256X32_LIB_SLOW = $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
SDC_HELPER = /opt/signoff/sdc.tcl

STRIPE_SOURCES = $(sort $(wildcard rtl/common/*.sv rtl/stripe/*.sv))
TOP_SOURCES = $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv)) rtl/stripe/d2d_stripe.sv

# The partition's slow view, once the layout has written one. Until then the top sees a black box.
STRIPE_VIEW_SLOW ?= $(wildcard $(BUILD)/d2d_stripe/views/d2d_stripe_slow.lib)

# Content stamps
# A step runs again only when the sum over its inputs' contents, its command and the tool's version differs
# from the one kept in OUTPUT.stamp, so new dates alone change nothing. The stamp is written after a step
# succeeds.
# $(call stamped,OUTPUT,INPUT_FILES,COMMAND,VERSION)
define stamped
@set -o pipefail; mkdir -p $(dir $(1)); \
sum=$$( { echo "$(3) $(4)"; sha256sum $(2); } | sha256sum | cut -c1-64 ) || exit 1; \
if [ -e $(1) ] && [ "$$(cat $(1).stamp 2>/dev/null)" = "$$sum" ]; then \
  echo "$(1): inputs unchanged"; \
else \
  rm -f $(1) $(1).stamp; echo "$(3)"; \
  { $(3) ; } && echo "$$sum" > $(1).stamp; \
fi
endef

.PHONY: content-stamp
content-stamp:

# Synthesis
SYNTH_VERSION = $(shell $(GATESYN_EXE) --version)

synth: synth-stripe synth-top
synth-stripe: $(BUILD)/d2d_stripe/synth/d2d_stripe.v
synth-top: $(BUILD)/d2d_rx/synth/d2d_rx.v

$(BUILD)/d2d_stripe/synth/d2d_stripe.v: content-stamp
	$(call stamped,$@,$(STRIPE_SOURCES) tools/synth.tcl constraints/d2d_stripe.func.sdc $(SDC_HELPER) \
	  $(CELL_LIB_SLOW) $(SRAM_256X48_LIB_SLOW) $(TECH_LEF),\
	  THREADS=$(THREADS) $(GATESYN_EXE) tools/synth.tcl d2d_stripe $(@D) rtl > $(@D)/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/synth.log; exit 1; },$(SYNTH_VERSION))

$(BUILD)/d2d_rx/synth/d2d_rx.v: content-stamp
	$(call stamped,$@,$(TOP_SOURCES) tools/synth.tcl constraints/d2d_rx.func.sdc $(SDC_HELPER) \
	  $(CELL_LIB_SLOW) $(SRAM_256X32_LIB_SLOW) $(TECH_LEF) $(STRIPE_VIEW_SLOW),\
	  THREADS=$(THREADS) $(GATESYN_EXE) tools/synth.tcl d2d_rx $(@D) rtl $(STRIPE_VIEW_SLOW) > $(@D)/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/synth.log; exit 1; },$(SYNTH_VERSION))

.PHONY: synth synth-stripe synth-top

# $(call synthesize,LEVEL,OUT_DIR,RTL_DIR,PARTITION_LIB): one level's synthesis from other sources, as for a copy
# of the RTL with changes applied
synthesize = mkdir -p $(2) && THREADS=$(THREADS) $(GATESYN_EXE) tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 \
  || { tail -n 30 $(2)/synth.log; exit 1; }

# Equivalence of the last netlist of the flow with the RTL
# The checker refuses inputs in its working folder and paths through links, so it runs in the real build folder
# with its inputs one folder below. Once scan is in, scan_en is held at 0 and scan_out is compared on neither side.
EQCHECK_STAGES ?= final route cts place synth
last_netlist = $(firstword $(foreach stage,$(EQCHECK_STAGES),$(wildcard $(BUILD)/$(1)/$(stage)/$(1).v)) \
  $(BUILD)/$(1)/synth/$(1).v)
EQCHECK_VERSION = $(shell $(EQCHECK_EXE) --version)
EQCHECK_FILES = tools/eqcheck/run.sh tools/eqcheck/drop_outputs.py

eqcheck: eqcheck-stripe eqcheck-top
eqcheck-stripe: $(BUILD)/d2d_stripe/eqcheck/eqcheck.log
eqcheck-top: $(BUILD)/d2d_rx/eqcheck/eqcheck.log

$(BUILD)/d2d_stripe/eqcheck/eqcheck.log: $(BUILD)/d2d_stripe/synth/d2d_stripe.v content-stamp
	$(call stamped,$@,$(STRIPE_SOURCES) $(call last_netlist,d2d_stripe) $(EQCHECK_FILES) tools/eqcheck/d2d_stripe.yaml \
	  $(CELL_LIB_SLOW) $(SRAM_256X48_LIB_SLOW),\
	  GATESYN_EXE=$(GATESYN_EXE) EQCHECK_EXE=$(EQCHECK_EXE) tools/eqcheck/run.sh d2d_stripe $(call last_netlist,d2d_stripe) \
	  $(BUILD)/d2d_stripe/synth/stages $(@D) $(THREADS) $(CELL_LIB_SLOW) $(SRAM_256X48_LIB_SLOW) -- $(STRIPE_SOURCES),\
	  $(EQCHECK_VERSION) $(SYNTH_VERSION))

$(BUILD)/d2d_rx/eqcheck/eqcheck.log: $(BUILD)/d2d_rx/synth/d2d_rx.v content-stamp
	$(call stamped,$@,$(TOP_SOURCES) $(call last_netlist,d2d_rx) $(EQCHECK_FILES) tools/eqcheck/d2d_rx.yaml \
	  $(CELL_LIB_SLOW) $(SRAM_256X32_LIB_SLOW),\
	  GATESYN_EXE=$(GATESYN_EXE) EQCHECK_EXE=$(EQCHECK_EXE) tools/eqcheck/run.sh d2d_rx $(call last_netlist,d2d_rx) \
	  $(BUILD)/d2d_rx/synth/stages $(@D) $(THREADS) $(CELL_LIB_SLOW) $(SRAM_256X32_LIB_SLOW) -- $(TOP_SOURCES),\
	  $(EQCHECK_VERSION) $(SYNTH_VERSION))

.PHONY: eqcheck eqcheck-stripe eqcheck-top equivalence

# $(call equivalence_check,LEVEL,NETLIST,STAGES,OUT_DIR,LIBS,SOURCES): a netlist against other sources, as an ECO's
# final netlist against the changed RTL
equivalence_check = GATESYN_EXE=$(GATESYN_EXE) EQCHECK_EXE=$(EQCHECK_EXE) tools/eqcheck/run.sh $(1) $(2) $(3) $(4) \
  $(THREADS) $(5) -- $(6)

# the step under a name that does not depend on the tool
equivalence: eqcheck

# Simulation
# $(call simulate,FILE_LIST,TOP,SEED,MORE_WORDS): one four-state run, which fails on $error or a failed assertion.
# The build is held to one thread too, since runs are started side by side.
# SIM_TIMESCALE (unit/precision, e.g. 1ns/1ps) applies to files that declare no time scale; empty leaves the
# simulator's own default of 1 ns units and 1 ns precision.
SIM_TIMESCALE ?=
simulate = $(SIMULATOR_EXE) sim --threads 1 --build-threads 1 -f $(1) --top $(2) --seed $(3) \
  $(if $(SIM_TIMESCALE),--timescale $(SIM_TIMESCALE)) $(4)
