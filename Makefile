# Svendborgsund-D2D build

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD ?= build
THREADS ?= 8

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

LEVELS := d2d_stripe d2d_rx

include tools/tools.mk
include flow/layout.mk
include tools/dft.mk

help:
	@echo "make bench       testbench runs on the RTL (both levels)"
	@echo "make fifo-test   deskew FIFO unit test at every depth"
	@echo "make synth       synthesis of both levels"
	@echo "make place       floorplan, grid, scan swap and placement of both levels"
	@echo "make early       sign-off constraint checks on the placed levels"
	@echo "make check-floorplan  floorplan and scan targets on the placed levels"
	@echo "make ci          everything that CI runs"

# sign-off function checks on the sources
SIGNOFF_CHECKS ?= lock,design,bench

signoff-function: $(addprefix signoff-function-,$(LEVELS))

signoff-function-%:
	signoff run signoff/$*.toml -j $(THREADS) --only $(SIGNOFF_CHECKS) --out $(BUILD)/signoff/$*.function

bench:
	$(MAKE) signoff-function SIGNOFF_CHECKS=design,bench

# constraints and taps on the placed databases
early: $(addprefix early-,$(LEVELS))

early-%:
	signoff run signoff/$*.toml -j $(THREADS) --early $(BUILD)/$*/place/$*.def --out $(BUILD)/signoff/$*.early

# deskew FIFO unit test at every depth
fifo-test:
	$(MAKE) -C tests/fifo run BUILD=$(abspath $(BUILD))/fifo-test

# What CI runs. The top is synthesized after the partition's views exist, so
# the partition's views come first in a call of their own.
CI_STEPS := signoff-function fifo-test abstract-stripe place early check-floorplan eqcheck

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "CI step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: help bench signoff-function early fifo-test ci
