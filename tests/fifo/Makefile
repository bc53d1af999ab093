# Deskew FIFO unit test at depths 4, 6, 12, 16 and 20.
# make run builds and runs it twice: with the partition's synchronizer, and with a synchronizer
# model that resolves a bit changing near the capture edge at random (as a metastable flop may).
REPO  ?= $(abspath ../..)
BUILD ?= /var/cache/d2d-work/fifo-test
ARGS  ?=

TEST = $(REPO)/tests/fifo/d2d_deskew_fifo_check.sv $(REPO)/tests/fifo/d2d_deskew_fifo_tb.sv
SEARCH = -y $(REPO)/rtl/stripe -y $(REPO)/rtl/common -y $(REPO)/tb/cells
VERILATOR = verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal --top-module d2d_deskew_fifo_tb

.PHONY: run build clean

run: build
	$(BUILD)/ideal/d2d_deskew_fifo_tb $(ARGS)
	$(BUILD)/metastable/d2d_deskew_fifo_tb $(ARGS)

build:
	mkdir -p $(BUILD)/ideal $(BUILD)/metastable
	$(VERILATOR) $(SEARCH) $(REPO)/rtl/common/d2d_sync.sv $(TEST) --Mdir $(BUILD)/ideal -o d2d_deskew_fifo_tb
	$(VERILATOR) $(SEARCH) $(REPO)/tests/fifo/d2d_sync.sv $(TEST) --Mdir $(BUILD)/metastable -o d2d_deskew_fifo_tb

clean:
	rm -rf $(BUILD)
