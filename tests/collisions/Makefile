# Same-cycle collision checks: the testbench inside a module that watches the design's own events.
# make run writes the file list and runs it once in the four-state simulator. SEED also seeds the
# testbench, and PLUSARGS passes more of its plusargs (+fwd_first_ns=6 moves the forwarded clocks).
SHELL := /bin/bash
REPO  ?= $(abspath ../..)
BUILD ?= /var/cache/d2d-work/collisions
SEED  ?= 1
PLUSARGS ?=
PDK_ROOT ?= /opt/pdk

# The testbench declares no time scale. Picosecond precision keeps the core clock at 6.666 ns and
# the APB clock at 20.08 ns, instead of the 6 ns and 20 ns that whole nanoseconds would make them.
SIM_TIMESCALE = 1ns/1ps

.DEFAULT_GOAL := run
include $(REPO)/tools/tools.mk

SRAM_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_, \
  256x32_c2_bm_bist.v 256x48_c2_bm_bist.v core_behavioral_bm_bist.v)
SOURCES = $(sort $(wildcard $(REPO)/rtl/common/*.sv $(REPO)/rtl/stripe/*.sv $(REPO)/rtl/top/*.sv))
BENCH = $(addprefix $(REPO)/tb/d2d_tb_,pkg.sv line.sv line_fifo.sv sensor.sv phy.sv model.sv isp_check.sv apb.sv) \
  $(REPO)/tb/d2d_tb.sv $(wildcard $(REPO)/tb/cells/*.sv) $(REPO)/tests/collisions/collision_tb.sv

.PHONY: run fault-lost clean

run:
	mkdir -p $(BUILD)
	printf '%s\n' $(SRAM_MODELS) $(SOURCES) $(BENCH) > $(BUILD)/files.f
	$(call simulate,$(BUILD)/files.f,collision_tb,$(SEED),+seed=$(SEED) $(PLUSARGS)) > $(BUILD)/collisions.log 2>&1; \
	  status=$$?; grep -v 'timing check' $(BUILD)/collisions.log | grep -E '^(collision|FAIL|BENCH|run|test|Error|error)' ; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(BUILD)/collisions.log

# The same run on a copy of the RTL in which a LOST_LO W1C wins over a loss of lock in the same
# cycle. It passes when the run fails on that case and on no other check.
FAULT = $(BUILD)/fault-lost
REGS  = $(REPO)/rtl/stripe/d2d_stripe_regs.sv
LOST_FAIL = partition LOST_LO W1C against a loss of lock: write 0 cycles after the event

fault-lost:
	mkdir -p $(FAULT)
	sed 's/lost_lock <= (lost_lock & ~lost_clear) | event_lost_lock;/lost_lock <= (lost_lock | event_lost_lock) \& ~lost_clear;/' \
	  $(REGS) > $(FAULT)/d2d_stripe_regs.sv
	test "$$(grep -c 'lost_lock <= (lost_lock | event_lost_lock) & ~lost_clear;' $(FAULT)/d2d_stripe_regs.sv)" -eq 1
	printf '%s\n' $(SRAM_MODELS) $(filter-out $(REGS),$(SOURCES)) $(FAULT)/d2d_stripe_regs.sv $(BENCH) > $(FAULT)/files.f
	$(call simulate,$(FAULT)/files.f,collision_tb,$(SEED),+seed=$(SEED) $(PLUSARGS)) > $(FAULT)/collisions.log 2>&1; \
	  status=$$?; grep -v 'timing check' $(FAULT)/collisions.log | grep -E '^(collision [a-zA-Z]|FAIL|BENCH|run)' ; \
	  test $$status -ne 0 || ! grep -q '^BENCH PASS' $(FAULT)/collisions.log
	grep -q '$(LOST_FAIL)' $(FAULT)/collisions.log
	! grep '^FAIL' $(FAULT)/collisions.log | grep -v '$(LOST_FAIL)'
	@echo "fault-lost: the wrong LOST_LO priority is caught"

clean:
	rm -rf $(BUILD)
