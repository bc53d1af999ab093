# Flat timing and clock report over both levels, in the open timer

STA ?= sta
TIMING_THREADS ?= 3
TIMING_BUILD := $(LAYOUT_BUILD)/timing
TIMING_SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
STRIPE_FINAL := $(LAYOUT_BUILD)/d2d_stripe/final
TOP_FINAL := $(LAYOUT_BUILD)/d2d_rx/final
TOP_CTS := $(LAYOUT_BUILD)/d2d_rx/cts
STRIPE_LEFS := $(TIMING_SRAM_LEF)/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
TOP_LEFS := $(TIMING_SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(LAYOUT_BUILD)/d2d_stripe/views/d2d_stripe.lef

# limits of the specification
CLOCK_SKEW_LIMIT ?= 0.7
CLOCK_INSERTION_LIMIT ?= 5.1
CLOCK_FORWARDED_LIMIT ?= 0.5
CLOCK_HOLD_LIMIT ?= 2.0
# Test knob: ns by which every partition budget limit of flat-timing is
# tightened, to see the check fail (FLAT_BUDGET_TIGHTEN=2). Leave it at 0.
FLAT_BUDGET_TIGHTEN ?= 0

# The routed top is timed on its extracted parasitics. Before the top is
# routed, ALLOW_ESTIMATE=1 times its clock-tree database on placement
# parasitics instead, and the results say so; without it both targets fail.
ALLOW_ESTIMATE ?= 0
ifneq ($(wildcard $(TOP_FINAL)/d2d_rx.def),)
TOP_TIMED_DEF := $(TOP_FINAL)/d2d_rx.def
TOP_TIMED_NETLIST := $(TOP_FINAL)/d2d_rx.v
TOP_SPEF := $(TIMING_BUILD)/d2d_rx.spef
TOP_ESTIMATE := 0
else
TOP_TIMED_DEF := $(TIMING_BUILD)/d2d_rx.cts.def
TOP_TIMED_NETLIST := $(TOP_CTS)/d2d_rx.v
TOP_SPEF := $(TIMING_BUILD)/d2d_rx.estimate.spef
TOP_ESTIMATE := 1
endif

top-timing-inputs:
	@if [ $(TOP_ESTIMATE) = 1 ] && [ $(ALLOW_ESTIMATE) != 1 ]; then \
	  echo "FAIL $(TOP_FINAL)/d2d_rx.def is missing: the top is not routed and has no SPEF."; \
	  echo "     ALLOW_ESTIMATE=1 times its clock-tree database on placement parasitics instead."; \
	  exit 1; \
	fi

# The clock-tree database is read by the router's own tool, which writes
# the DEF that openroad reads.
$(TIMING_BUILD)/d2d_rx.cts.def: $(TOP_CTS)/d2d_rx.odb
	mkdir -p $(TIMING_BUILD)
	printf 'read_db %s\nwrite_def %s\n' $< $@ > $(TIMING_BUILD)/cts_def.tcl
	$(LAYOUT_EXE) -no_init -exit $(TIMING_BUILD)/cts_def.tcl

# The configuration of each level is signoff/LEVEL.toml, or with a suffix the
# one of a changed layout, such as an ECO's (SIGNOFF_CONFIG_SUFFIX=_eco).
SIGNOFF_CONFIG_SUFFIX ?=

# A routed level is timed on the parasitics that the sign-off command
# extracts from its layout (the slow corner at maximum RC, the fast one at
# minimum RC), so that flat timing reads the same wires as each level's
# sign-off. A run of that one check, in a folder of its own, writes them.
SIGNOFF_SPEF = $(TIMING_BUILD)/$(1).parasitics/parasitics
signoff_parasitics = signoff run signoff/$(1)$(SIGNOFF_CONFIG_SUFFIX).toml --only parasitics --out $(TIMING_BUILD)/$(1).parasitics \
  && cp $(SIGNOFF_SPEF)/slow_1p08V_125C.spef $(2)_slow && cp $(SIGNOFF_SPEF)/fast_1p32V_m40C.spef $(2)_fast

$(TIMING_BUILD)/d2d_stripe.spef_slow: $(STRIPE_FINAL)/d2d_stripe.def
	mkdir -p $(TIMING_BUILD)
	$(call signoff_parasitics,d2d_stripe,$(TIMING_BUILD)/d2d_stripe.spef)

# Before the top is routed, its placement estimate stands in.
$(TOP_SPEF)_slow: $(TOP_TIMED_DEF) $(CURDIR)/scripts/flat_timing.tcl
	mkdir -p $(TIMING_BUILD)
ifeq ($(TOP_ESTIMATE),1)
	FLAT_STEP=extract FLAT_DEF=$< FLAT_LEFS="$(TOP_LEFS)" FLAT_SPEF=$(TOP_SPEF) \
	  FLAT_LIBS=$(LAYOUT_BUILD)/d2d_stripe/views/d2d_stripe_slow.lib \
	  $(OPENROAD) -threads $(TIMING_THREADS) -no_init -exit $(CURDIR)/scripts/flat_timing.tcl
else
	$(call signoff_parasitics,d2d_rx,$(TOP_SPEF))
endif

TIMING_PARASITICS := $(TIMING_BUILD)/d2d_stripe.spef_slow $(TOP_SPEF)_slow

# one timer session for each corner and mode, at most TIMING_THREADS at once
flat-timing: top-timing-inputs $(TIMING_PARASITICS)
	rm -rf $(TIMING_BUILD)/flat
	mkdir -p $(TIMING_BUILD)/flat
	printf '%s\n' 'slow func' 'slow shift' 'fast func' 'fast shift' | xargs -P $(TIMING_THREADS) -L 1 sh -c \
	  'FLAT_STEP=time FLAT_CORNER=$$0 FLAT_MODE=$$1 FLAT_OUT=$(TIMING_BUILD)/flat \
	   FLAT_TOP_NETLIST=$(TOP_TIMED_NETLIST) FLAT_STRIPE_NETLIST=$(STRIPE_FINAL)/d2d_stripe.v \
	   FLAT_TOP_SPEF=$(TOP_SPEF) FLAT_STRIPE_SPEF=$(TIMING_BUILD)/d2d_stripe.spef \
	   FLAT_SDC=$(CURDIR)/constraints/d2d_rx.$$1.sdc \
	   $(STA) -no_init -no_splash -exit $(CURDIR)/scripts/flat_timing.tcl > $(TIMING_BUILD)/flat/$$0_$$1.log 2>&1 \
	   || echo "FAIL flat timing session $$0 $$1, see $(TIMING_BUILD)/flat/$$0_$$1.log"'
	set -o pipefail; FLAT_STEP=summary FLAT_OUT=$(TIMING_BUILD)/flat FLAT_ALLOW_ESTIMATE=$(ALLOW_ESTIMATE) \
	  FLAT_BUDGET_TIGHTEN=$(FLAT_BUDGET_TIGHTEN) $(STA) -no_init -no_splash -exit $(CURDIR)/scripts/flat_timing.tcl \
	  | tee $(TIMING_BUILD)/flat/summary.txt

# latencies at each corner, flat, and hold cells of each level
clock-report: top-timing-inputs $(TIMING_PARASITICS)
	rm -rf $(TIMING_BUILD)/clock
	mkdir -p $(TIMING_BUILD)/clock
	printf '%s\n' slow fast | xargs -P $(TIMING_THREADS) -L 1 sh -c \
	  'CLOCK_STEP=clock CLOCK_CORNER=$$0 CLOCK_OUT=$(TIMING_BUILD)/clock \
	   CLOCK_TOP_NETLIST=$(TOP_TIMED_NETLIST) CLOCK_STRIPE_NETLIST=$(STRIPE_FINAL)/d2d_stripe.v \
	   CLOCK_TOP_SPEF=$(TOP_SPEF) CLOCK_STRIPE_SPEF=$(TIMING_BUILD)/d2d_stripe.spef \
	   CLOCK_SDC=$(CURDIR)/constraints/d2d_rx.func.sdc \
	   $(STA) -no_init -no_splash -exit $(CURDIR)/scripts/clock_report.tcl > $(TIMING_BUILD)/clock/$$0.log 2>&1 \
	   || echo "FAIL clock session $$0, see $(TIMING_BUILD)/clock/$$0.log"'
	CLOCK_STEP=cells CLOCK_OUT=$(TIMING_BUILD)/clock CLOCK_DEF=$(STRIPE_FINAL)/d2d_stripe.def CLOCK_LEFS="$(STRIPE_LEFS)" \
	  $(OPENROAD) -no_init -exit $(CURDIR)/scripts/clock_report.tcl > $(TIMING_BUILD)/clock/d2d_stripe.log 2>&1 \
	  || echo "FAIL hold cells of d2d_stripe, see $(TIMING_BUILD)/clock/d2d_stripe.log"
	CLOCK_STEP=cells CLOCK_OUT=$(TIMING_BUILD)/clock CLOCK_DEF=$(TOP_TIMED_DEF) CLOCK_LEFS="$(TOP_LEFS)" \
	  $(OPENROAD) -no_init -exit $(CURDIR)/scripts/clock_report.tcl > $(TIMING_BUILD)/clock/d2d_rx.log 2>&1 \
	  || echo "FAIL hold cells of d2d_rx, see $(TIMING_BUILD)/clock/d2d_rx.log"
	set -o pipefail; CLOCK_STEP=summary CLOCK_OUT=$(TIMING_BUILD)/clock \
	  CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
	  CLOCK_FORWARDED_LIMIT=$(CLOCK_FORWARDED_LIMIT) CLOCK_HOLD_LIMIT=$(CLOCK_HOLD_LIMIT) \
	  $(STA) -no_init -no_splash -exit $(CURDIR)/scripts/clock_report.tcl | tee $(TIMING_BUILD)/clock/summary.txt

.PHONY: top-timing-inputs flat-timing clock-report
