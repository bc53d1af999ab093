# APB reset alone during a write, with the payload wires' delays: make run builds and runs it in
# Verilator and then in the four-state simulator. RTL may point at another copy of the sources.
SHELL := /bin/bash
REPO  ?= $(abspath ../..)
RTL   ?= $(REPO)/rtl
BUILD ?= /var/cache/d2d-work/apb-reset-test
PDK_ROOT ?= /opt/pdk

# The testbench declares no time scale, and its wire delays need picoseconds.
SIM_TIMESCALE = 1ns/1ps

.DEFAULT_GOAL := run
include $(REPO)/tools/tools.mk

TEST = $(REPO)/tests/apb_reset/apb_reset_tb.sv
SEARCH = -y $(RTL)/top -y $(RTL)/common
VERILATOR = verilator --binary --timing --timescale $(SIM_TIMESCALE) -j 3 -Wno-fatal --top-module apb_reset_tb

.PHONY: run verilator four-state clean

# Both simulators run, and the make fails if either failed.
run:
	@status=0; \
	$(MAKE) --no-print-directory verilator || status=1; \
	$(MAKE) --no-print-directory four-state || status=1; \
	exit $$status

verilator:
	mkdir -p $(BUILD)/verilator
	$(VERILATOR) $(SEARCH) $(TEST) --Mdir $(BUILD)/verilator -o apb_reset_tb > $(BUILD)/verilator/build.log 2>&1 \
	  || { tail -n 30 $(BUILD)/verilator/build.log; exit 1; }
	$(BUILD)/verilator/apb_reset_tb > $(BUILD)/verilator/apb_reset.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|the core|[0-9]+ passed|.*: APB reset from|%Error|%Fatal)' $(BUILD)/verilator/apb_reset.log; \
	  test $$status -eq 0 && grep -q '^5 passed, 0 failed' $(BUILD)/verilator/apb_reset.log

four-state:
	mkdir -p $(BUILD)/four-state
	printf '%s\n' $(SEARCH) $(TEST) > $(BUILD)/four-state/files.f
	$(call simulate,$(BUILD)/four-state/files.f,apb_reset_tb,1,) > $(BUILD)/four-state/apb_reset.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|the core|[0-9]+ passed|.*: APB reset from|FATAL|Error|error)' $(BUILD)/four-state/apb_reset.log; \
	  test $$status -eq 0 && grep -q '^5 passed, 0 failed' $(BUILD)/four-state/apb_reset.log

clean:
	rm -rf $(BUILD)
