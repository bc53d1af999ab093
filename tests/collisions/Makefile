# Same-cycle collision checks: the testbench inside a module that watches the design's own events.
# make run writes the file list and runs it once in the four-state simulator. SEED also seeds the
# testbench, and PLUSARGS passes more of its plusargs (+fwd_first_ns=6 moves the forwarded clocks).
SHELL := /bin/bash
REPO  ?= $(abspath ../..)
BUILD ?= /var/cache/d2d-work/collisions
SEED  ?= 1
PLUSARGS ?=
PDK_ROOT ?= /opt/pdk

.DEFAULT_GOAL := run
include $(REPO)/tools/tools.mk

SRAM_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_, \
  256x32_c2_bm_bist.v 256x48_c2_bm_bist.v core_behavioral_bm_bist.v)
SOURCES = $(sort $(wildcard $(REPO)/rtl/common/*.sv $(REPO)/rtl/stripe/*.sv $(REPO)/rtl/top/*.sv))
BENCH = $(addprefix $(REPO)/tb/d2d_tb_,pkg.sv line.sv line_fifo.sv sensor.sv phy.sv model.sv isp_check.sv apb.sv) \
  $(REPO)/tb/d2d_tb.sv $(wildcard $(REPO)/tb/cells/*.sv) $(REPO)/tests/collisions/collision_tb.sv

.PHONY: run clean

run:
	mkdir -p $(BUILD)
	printf '%s\n' $(SRAM_MODELS) $(SOURCES) $(BENCH) > $(BUILD)/files.f
	$(call simulate,$(BUILD)/files.f,collision_tb,$(SEED),+seed=$(SEED) $(PLUSARGS)) > $(BUILD)/collisions.log 2>&1; \
	  status=$$?; grep -v 'timing check' $(BUILD)/collisions.log | grep -E '^(collision|FAIL|BENCH|run|test|Error|error)' ; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(BUILD)/collisions.log

clean:
	rm -rf $(BUILD)
