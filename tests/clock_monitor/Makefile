# Forwarded clock monitor unit test: 2,000,000 core cycles at each phase.
# RTL may point at another copy of the sources, such as a changed one in the build folder.
REPO  ?= $(abspath ../..)
RTL   ?= $(REPO)/rtl
BUILD ?= /var/cache/d2d-work/clock-monitor-test
ARGS  ?=

TEST = $(REPO)/tests/clock_monitor/d2d_clock_monitor_check.sv $(REPO)/tests/clock_monitor/d2d_clock_monitor_tb.sv
SEARCH = -y $(RTL)/stripe -y $(RTL)/common
VERILATOR = verilator --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal --top-module d2d_clock_monitor_tb

.PHONY: run build clean

run: build
	$(BUILD)/d2d_clock_monitor_tb $(ARGS)

build:
	mkdir -p $(BUILD)
	$(VERILATOR) $(SEARCH) $(RTL)/stripe/d2d_clock_monitor.sv $(TEST) --Mdir $(BUILD) -o d2d_clock_monitor_tb

clean:
	rm -rf $(BUILD)
