# Svendborgsund-D2D build

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD ?= build
THREADS ?= 8

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

LEVELS := d2d_stripe d2d_rx

# One make at a time in a build folder: the first make claims it with its
# process number, and a second one stops while that process runs. Two makes
# would otherwise rebuild the same stages beside each other.
ifeq ($(MAKELEVEL),0)
BUILD_CLAIM := $(shell mkdir -p $(BUILD); owner_file=$(BUILD)/.make-owner; \
  if ( set -C; echo $$PPID > $$owner_file ) 2>/dev/null; then echo claimed; \
  else owner=$$(cat $$owner_file); \
    if [ "$$owner" != "$$PPID" ] && kill -0 "$$owner" 2>/dev/null; then echo "$$owner"; \
    else echo $$PPID > $$owner_file; echo claimed; fi; fi)
ifneq ($(BUILD_CLAIM),claimed)
$(error another make (process $(BUILD_CLAIM)) is running in $(BUILD); wait for it to end or give this one its own BUILD folder)
endif
endif

include tools/tools.mk
include flow/layout.mk
include tools/dft.mk
include flow/timing.mk
include flow/handoff.mk

help:
	@echo "make bench       testbench runs on the RTL (both levels)"
	@echo "make fifo-test   deskew FIFO unit test at every depth"
	@echo "make collision-test  same-cycle requests against the design's own events"
	@echo "make clock-monitor-test  forwarded clock monitor with jittered edges and real stops"
	@echo "make apb-reset-test  APB reset alone during a write, with the payload wires' delays"
	@echo "make synth       synthesis of both levels"
	@echo "make place       floorplan, grid, scan swap and placement of both levels"
	@echo "make route-gate  slack after routing and router markers of both levels, against signoff/pending"
	@echo "make route-gate-selftest  the gate on changed copies of the reports, which must fail or pass as due"
	@echo "make early       sign-off constraint checks on the placed levels"
	@echo "make check-floorplan  floorplan and scan targets on the placed levels"
	@echo "make chain-ends  crossing entries of the scan chain ends against the routed levels"
	@echo "make ci          everything that CI runs"
	@echo "make handoff     hand-off views of both routed levels in build/handoff"
	@echo "make spare-check  spare-cell clusters of both final levels, checked on the DEF"
	@echo "make rtl-test    every regular run and the line buffer's own bench on the RTL, in Verilator"
	@echo "make four-state-test  the same runs in the four-state simulator"
	@echo "make signoff     both levels to GDS, the sign-off command at each level and the own checks"

# sign-off function checks on the sources
SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

signoff-function: $(addprefix signoff-function-,$(LEVELS))

signoff-function-%:
	signoff run signoff/$*.toml -j $(THREADS) --only $(SIGNOFF_CHECKS) --out $(BUILD)/signoff/$*.function

bench:
	$(MAKE) signoff-function SIGNOFF_CHECKS=design,bench

# constraints and taps on the placed databases
early: $(addprefix early-,$(LEVELS))

early-%:
	signoff run signoff/$*.toml -j $(THREADS) --early $(BUILD)/$*/place/$*.def --out $(BUILD)/signoff/$*.early

# Crossing entries for the scan chain ends whose last register is not on clk_core, traced
# from the routed netlists into $(BUILD)/chain_ends. The make fails when a committed fragment
# in signoff/ differs from what the current stitch gives.
CHAIN_ENDS := $(BUILD)/chain_ends
CHAIN_ENDS_STRIPE_NETLIST ?= $(BUILD)/d2d_stripe/final/d2d_stripe.v
CHAIN_ENDS_TOP_NETLIST ?= $(BUILD)/d2d_rx/final/d2d_rx.v
CHAIN_ENDS_TRACE = $(PYTHON_EXE) scripts/chain_ends.py --clock-gate tb/cells/sg13g2_slgcp_1.sv --scan-clock clk_core

chain-ends:
	@status=0; \
	$(CHAIN_ENDS_TRACE) $(CHAIN_ENDS_STRIPE_NETLIST) --build $(CHAIN_ENDS)/d2d_stripe \
	  --output $(CHAIN_ENDS)/d2d_stripe.chain_ends.toml --compare signoff/d2d_stripe.chain_ends.toml || status=1; \
	$(CHAIN_ENDS_TRACE) $(CHAIN_ENDS_TOP_NETLIST) --partition $(CHAIN_ENDS_STRIPE_NETLIST) --build $(CHAIN_ENDS)/d2d_rx \
	  --output $(CHAIN_ENDS)/d2d_rx.chain_ends.toml --compare signoff/d2d_rx.chain_ends.toml || status=1; \
	exit $$status

# a copy of the partition's fragment with one chain end moved to another bit, which must fail
chain-ends-selftest:
	mkdir -p $(CHAIN_ENDS)/selftest
	sed '0,/^from = / s/\[\([0-9]*\)\]"\]$$/[1\1]"]/' signoff/d2d_stripe.chain_ends.toml \
	  > $(CHAIN_ENDS)/selftest/d2d_stripe.chain_ends.toml
	! cmp -s signoff/d2d_stripe.chain_ends.toml $(CHAIN_ENDS)/selftest/d2d_stripe.chain_ends.toml
	$(CHAIN_ENDS_TRACE) $(CHAIN_ENDS_STRIPE_NETLIST) --build $(CHAIN_ENDS)/selftest \
	  --output $(CHAIN_ENDS)/selftest/generated.toml --compare $(CHAIN_ENDS)/selftest/d2d_stripe.chain_ends.toml \
	  > $(CHAIN_ENDS)/selftest/result.txt; echo "exit $$?" >> $(CHAIN_ENDS)/selftest/result.txt
	cat $(CHAIN_ENDS)/selftest/result.txt
	grep -q '^exit 1$$' $(CHAIN_ENDS)/selftest/result.txt
	grep -q 'FAIL, .* does not follow the stitch' $(CHAIN_ENDS)/selftest/result.txt
	@echo "chain ends self-test: the changed fragment failed as it should"

# The README's picture of the whole routed die and the specification's
# picture of the partition, from the final DEFs. The files in doc/ are
# generated by this rule and committed.
picture: final-stripe final-top
	$(STRIPE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/picture.tcl RUN_LOG_NAME_STEM=picture_doc \
	  OPENROAD_EXE="env QT_QPA_PLATFORM=offscreen $(OPENROAD)" PICTURE_WIDTH=480 \
	  PICTURE_DEF=$(abspath $(BUILD))/d2d_stripe/final/d2d_stripe.def PICTURE=$(CURDIR)/doc/partition.png
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/picture.tcl RUN_LOG_NAME_STEM=picture_doc \
	  OPENROAD_EXE="env QT_QPA_PLATFORM=offscreen $(OPENROAD)" PICTURE_WIDTH=1056 \
	  PICTURE_DEF=$(abspath $(BUILD))/d2d_rx/final/d2d_rx.def PICTURE=$(CURDIR)/doc/layout.png
	test -s doc/partition.png
	test -s doc/layout.png

# deskew FIFO unit test at every depth
fifo-test:
	$(MAKE) -C tests/fifo run BUILD=$(abspath $(BUILD))/fifo-test

# requests that meet in one cycle, aimed at the design's own events
collision-test:
	$(MAKE) -C tests/collisions run BUILD=$(abspath $(BUILD))/collisions

# Every regular run of both levels' benches, each once, and the line buffer's own bench, built
# as the sign-off command builds the bench (rtl-test) or in the four-state simulator, whose time
# scale then comes from the testbench's own declaration (four-state-test)
BENCH_SCRIPT := scripts/bench.sh
BENCH_BUILD = $(abspath $(BUILD))/bench
RELEASE_DROP_TB := $(CURDIR)/tests/release_drop/release_drop_tb.sv
export BENCH_JOBS ?= 4

define bench_runs
{ echo "release_drop_tb | |"; $(BENCH_SCRIPT) regular $(CURDIR); } > $(1)/runs.txt
endef

rtl-test:
	rm -rf $(BENCH_BUILD)/verilator
	mkdir -p $(BENCH_BUILD)/verilator
	$(BENCH_SCRIPT) build $(CURDIR) $(BENCH_BUILD)/verilator/obj/d2d_tb d2d_tb
	$(BENCH_SCRIPT) build $(CURDIR) $(BENCH_BUILD)/verilator/obj/release_drop_tb release_drop_tb $(RELEASE_DROP_TB)
	$(call bench_runs,$(BENCH_BUILD)/verilator)
	$(BENCH_SCRIPT) runs $(CURDIR) $(BENCH_BUILD)/verilator/obj $(BENCH_BUILD)/verilator/logs pass $(BENCH_BUILD)/verilator/runs.txt

four-state-test: SIM_TIMESCALE =
four-state-test:
	rm -rf $(BENCH_BUILD)/four-state
	mkdir -p $(BENCH_BUILD)/four-state/obj
	$(BENCH_SCRIPT) filelist $(CURDIR) > $(BENCH_BUILD)/four-state/obj/d2d_tb.f
	$(BENCH_SCRIPT) filelist $(CURDIR) $(RELEASE_DROP_TB) > $(BENCH_BUILD)/four-state/obj/release_drop_tb.f
	$(call bench_runs,$(BENCH_BUILD)/four-state)
	$(BENCH_SCRIPT) runs $(CURDIR) $(BENCH_BUILD)/four-state/obj $(BENCH_BUILD)/four-state/logs pass $(BENCH_BUILD)/four-state/runs.txt \
	  '$(call simulate,{files},{top},{seed},{args})'

# forwarded clock monitor alone, its edges at the core's edge with jitter, and real stops
clock-monitor-test:
	$(MAKE) -C tests/clock_monitor run BUILD=$(abspath $(BUILD))/clock-monitor-test

# APB reset alone during a write, with the payload wires' delays, in both simulators
apb-reset-test:
	$(MAKE) -C tests/apb_reset run BUILD=$(abspath $(BUILD))/apb-reset-test

# What CI runs. The top is synthesized after the partition's views exist, so
# the partition, routed, and its views come first in a call of their own.
CI_STEPS := signoff-function fifo-test collision-test clock-monitor-test apb-reset-test four-state-test abstract-stripe place gds \
  spare-check spare-selftest route-gate route-gate-selftest early check-floorplan chain-ends equivalence scan-shift reset-check

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "CI step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off: the layout to GDS, a whole run of the sign-off command at each level, partition
# first, then the project's own checks. Every step runs, and the make fails if any did.
SIGNOFF_STEPS := signoff-stripe signoff-top flat-timing clock-report scan-shift reset-check sram-wells spare-check

# Extra flags for both levels' runs, such as --record. The sign-off command
# refuses --release together with --record or --only: the release run of a
# level is a run of its own, after the record is committed.
SIGNOFF_FLAGS ?=

signoff-stripe signoff-top: gds
signoff-stripe:
	signoff run signoff/d2d_stripe.toml -j $(THREADS) $(SIGNOFF_FLAGS)
signoff-top:
	signoff run signoff/d2d_rx.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff:
	$(MAKE) abstract-stripe
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "sign-off step $$step failed"; }; \
	done; \
	test $$failed -eq 0

# The kit's well rules on the full layout around the pass-map SRAM. It stands in
# for the sign-off command's DRC there, whose black box of the SRAM keeps the
# array's n-wells without their taps (see signoff/pending).
PYTHON_EXE ?= python3
sram-wells: gds-top
	$(PYTHON_EXE) scripts/sram_wells.py $(BUILD)/d2d_rx/final/d2d_rx.gds $(BUILD)/sram_wells

# The kit's antenna rules with a diode counted only at and above the metal
# that joins it, on each level's GDS. It takes about half an hour at the top.
antenna-strict: antenna-strict-stripe antenna-strict-top
antenna-strict-stripe: gds-stripe
	$(PYTHON_EXE) scripts/antenna_strict.py $(BUILD)/d2d_stripe/final/d2d_stripe.gds d2d_stripe $(BUILD)/antenna_strict/d2d_stripe
antenna-strict-top: gds-top
	$(PYTHON_EXE) scripts/antenna_strict.py $(BUILD)/d2d_rx/final/d2d_rx.gds d2d_rx $(BUILD)/antenna_strict/d2d_rx

# the check on a gate with a wide Metal1 plate and no diode, which must fail
antenna-strict-selftest:
	mkdir -p $(BUILD)/antenna_strict/selftest
	$(PYTHON_EXE) tests/cases/antenna_bad.py $(BUILD)/antenna_strict/selftest/antenna_bad.gds
	! $(PYTHON_EXE) scripts/antenna_strict.py $(BUILD)/antenna_strict/selftest/antenna_bad.gds ANTENNA_BAD \
	  $(BUILD)/antenna_strict/selftest

.PHONY: help bench signoff-function early chain-ends chain-ends-selftest fifo-test collision-test clock-monitor-test apb-reset-test rtl-test four-state-test picture ci signoff signoff-stripe signoff-top sram-wells \
  antenna-strict antenna-strict-stripe antenna-strict-top antenna-strict-selftest
