# Scan shift and reset checks on the netlists and the RTL

DFT_WORK ?= $(BUILD)/dft
PYTHON ?= python3

# last scan-stitched netlist of each level
DFT_STAGES ?= final route cts place
dft_netlist = $(firstword $(foreach stage,$(DFT_STAGES),$(wildcard $(BUILD)/$(1)/$(stage)/$(1).v)) \
  $(BUILD)/$(1)/place/$(1).v)
DFT_STRIPE_NETLIST ?= $(call dft_netlist,d2d_stripe)
DFT_TOP_NETLIST ?= $(call dft_netlist,d2d_rx)

# the placement log lists the chains as stitched
stitch_report = $(if $(wildcard $(BUILD)/$(1)/place/$(1).log),--report $(BUILD)/$(1)/place/$(1).log)

SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --clock-gate tb/cells/sg13g2_slgcp_1.sv \
  --testbench tests/scan/scan_shift_tb.sv --threads 3
RESET_CHECK = SIMULATOR_EXE=$(SIMULATOR_EXE) $(PYTHON) scripts/reset_xcheck.py

# Netlists are copied first, since the layout may rewrite them during a run.
scan-shift: scan-shift-stripe scan-shift-top

scan-shift-stripe:
	mkdir -p $(DFT_WORK)/scan/d2d_stripe
	cp $(DFT_STRIPE_NETLIST) $(DFT_WORK)/scan/d2d_stripe/d2d_stripe.v
	$(SCAN_SHIFT) $(DFT_WORK)/scan/d2d_stripe/d2d_stripe.v $(call stitch_report,d2d_stripe) \
	  --build $(DFT_WORK)/scan/d2d_stripe

scan-shift-top:
	mkdir -p $(DFT_WORK)/scan/d2d_rx
	cp $(DFT_TOP_NETLIST) $(DFT_WORK)/scan/d2d_rx/d2d_rx.v
	cp $(DFT_STRIPE_NETLIST) $(DFT_WORK)/scan/d2d_rx/d2d_stripe.v
	$(SCAN_SHIFT) $(DFT_WORK)/scan/d2d_rx/d2d_rx.v --partition $(DFT_WORK)/scan/d2d_rx/d2d_stripe.v \
	  $(call stitch_report,d2d_rx) --build $(DFT_WORK)/scan/d2d_rx

# Each broken copy must fail: the first has one scan input cut, which tracing finds, and the
# second holds one chain flop in reset, which only the shift shows.
scan-shift-selftest:
	mkdir -p $(DFT_WORK)/scan/cut $(DFT_WORK)/scan/held
	sed '0,/\.SCD(/ s/\.SCD([^)]*)/.SCD(1'"'"'b0)/' $(DFT_STRIPE_NETLIST) > $(DFT_WORK)/scan/cut/d2d_stripe.v
	! cmp -s $(DFT_STRIPE_NETLIST) $(DFT_WORK)/scan/cut/d2d_stripe.v
	$(SCAN_SHIFT) $(DFT_WORK)/scan/cut/d2d_stripe.v --trace-only --build $(DFT_WORK)/scan/cut \
	  > $(DFT_WORK)/scan/cut/result.txt; echo "exit $$?" >> $(DFT_WORK)/scan/cut/result.txt
	cat $(DFT_WORK)/scan/cut/result.txt
	grep -q '^exit [1-9]' $(DFT_WORK)/scan/cut/result.txt
	grep -q 'FAIL: chain runs into the constant' $(DFT_WORK)/scan/cut/result.txt
	sed '0,/\.RESET_B(/ s/\.RESET_B([^)]*)/.RESET_B(1'"'"'b0)/' $(DFT_STRIPE_NETLIST) > $(DFT_WORK)/scan/held/d2d_stripe.v
	! cmp -s $(DFT_STRIPE_NETLIST) $(DFT_WORK)/scan/held/d2d_stripe.v
	$(SCAN_SHIFT) $(DFT_WORK)/scan/held/d2d_stripe.v --build $(DFT_WORK)/scan/held \
	  > $(DFT_WORK)/scan/held/result.txt; echo "exit $$?" >> $(DFT_WORK)/scan/held/result.txt
	cat $(DFT_WORK)/scan/held/result.txt
	grep -q '^exit [1-9]' $(DFT_WORK)/scan/held/result.txt
	grep -q '^chain [0-9]*: FAIL' $(DFT_WORK)/scan/held/result.txt
	@echo "scan shift self-test: both broken copies failed as they should"

reset-check: reset-check-rtl reset-check-gates
reset-check-rtl: reset-check-rtl-stripe reset-check-rtl-top
reset-check-gates: reset-check-gates-stripe reset-check-gates-top

reset-check-rtl-stripe:
	$(RESET_CHECK) d2d_stripe --build $(DFT_WORK)/reset/rtl_stripe

reset-check-rtl-top:
	$(RESET_CHECK) d2d_rx --build $(DFT_WORK)/reset/rtl_top

reset-check-gates-stripe:
	mkdir -p $(DFT_WORK)/reset/gates_stripe
	cp $(DFT_STRIPE_NETLIST) $(DFT_WORK)/reset/gates_stripe/d2d_stripe.v
	$(RESET_CHECK) d2d_stripe --netlist $(DFT_WORK)/reset/gates_stripe/d2d_stripe.v \
	  --build $(DFT_WORK)/reset/gates_stripe

reset-check-gates-top:
	mkdir -p $(DFT_WORK)/reset/gates_top
	cp $(DFT_TOP_NETLIST) $(DFT_WORK)/reset/gates_top/d2d_rx.v
	cp $(DFT_STRIPE_NETLIST) $(DFT_WORK)/reset/gates_top/d2d_stripe.v
	$(RESET_CHECK) d2d_rx --netlist $(DFT_WORK)/reset/gates_top/d2d_rx.v \
	  --partition $(DFT_WORK)/reset/gates_top/d2d_stripe.v --build $(DFT_WORK)/reset/gates_top

# Each copy has the reset taken off the lb_busy register and must fail: the RTL copy drops it
# from the reset branch, the netlist copy ties the flop's reset pin high.
reset-check-selftest:
	mkdir -p $(DFT_WORK)/reset/rtl_broken $(DFT_WORK)/reset/gates_broken
	grep -v '^ *lb_busy *<= 1'"'"'b0;' rtl/stripe/d2d_line_buffer.sv > $(DFT_WORK)/reset/rtl_broken/d2d_line_buffer.sv
	! cmp -s rtl/stripe/d2d_line_buffer.sv $(DFT_WORK)/reset/rtl_broken/d2d_line_buffer.sv
	! $(RESET_CHECK) d2d_stripe --build $(DFT_WORK)/reset/rtl_broken \
	  --swap rtl/stripe/d2d_line_buffer.sv=$(abspath $(DFT_WORK))/reset/rtl_broken/d2d_line_buffer.sv
	sed '/lb_busy\$$_DFF[A-Z0-9_]* /,/;/ s/\.RESET_B([^)]*)/.RESET_B(1'"'"'b1)/' $(DFT_STRIPE_NETLIST) \
	  > $(DFT_WORK)/reset/gates_broken/d2d_stripe.v
	! cmp -s $(DFT_STRIPE_NETLIST) $(DFT_WORK)/reset/gates_broken/d2d_stripe.v
	! $(RESET_CHECK) d2d_stripe --netlist $(DFT_WORK)/reset/gates_broken/d2d_stripe.v \
	  --build $(DFT_WORK)/reset/gates_broken
	@echo "reset check self-test: both broken copies failed as they should"

.PHONY: scan-shift scan-shift-stripe scan-shift-top scan-shift-selftest reset-check reset-check-rtl \
  reset-check-gates reset-check-rtl-stripe reset-check-rtl-top reset-check-gates-stripe reset-check-gates-top \
  reset-check-selftest
