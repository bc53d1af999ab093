# Release 1.1: the functional ECO on the routed layout of release 1.0, with the patched RTL and testbench
include = ["signoff/d2d_rx.limits.toml", "signoff/d2d_rx.chain_ends.toml", "signoff/d2d_rx_eco.frozen.toml"]
design = "build/eco-layout/designs/d2d_rx.json"
patience = 6

[vars]
stage = "final"

[files]
synth = "build/eco-layout/synth/d2d_rx/d2d_rx.v"
def = "build/eco-layout/d2d_rx/$stage/d2d_rx.def"
gds = "build/eco-layout/d2d_rx/final/d2d_rx.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "d2d_stripe"
lef = "build/eco-layout/d2d_stripe/views/d2d_stripe.lef"
gds = "build/eco-layout/d2d_stripe/final/d2d_stripe.gds"
lib = { slow = "build/eco-layout/d2d_stripe/views/d2d_stripe_slow.lib", typical = "build/eco-layout/d2d_stripe/views/d2d_stripe_typ.lib", fast = "build/eco-layout/d2d_stripe/views/d2d_stripe_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/d2d_rx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/d2d_rx.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# test ports
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_pct = [0, 5]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_pct = [0, 10]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "byte address bits below a 32-bit register; every register is a whole word"

# clock-domain crossings between clk_core and apb_pclk; each partition checks its own
# The scan chain ends have entries of their own in d2d_rx.chain_ends.toml, which make chain-ends
# writes from the routed netlists. Included entries are matched ahead of those below.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_apb_slave.u_core_flag.stage1", "u_apb_slave.u_core_flag.stage2", "u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "asynchronous core reset, released through a synchronizer in the core domain and, as the core-in-reset flag, in the APB domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["apb_presetn"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2"]
reason = "asynchronous APB reset, released through a synchronizer"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_stripe*.rst_core_n"]
reason = "each partition synchronizes the core reset itself, in both of its domains, and its own crossings are checked at its level"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["apb_presetn", "rst_core_n"]
reason = "in scan mode the reset synchronizers pass the pins straight through, so the tester drives every reset directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.bridge_req", "u_reg_bank.bridge_ack", "u_reg_bank.bridge_busy", "u_reg_bank.irq_level"]
reason = "four-phase request and acknowledge of the APB bridge, the bridge's idle flag and the interrupt level, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.bridge_write", "u_apb_slave.bridge_wdata", "u_apb_slave.bridge_addr"]
to = ["u_reg_bank.write_q", "u_reg_bank.wdata_q", "u_reg_bank.addr_q"]
reason = "transfer held from the request until the acknowledge, taken when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bank.bridge_rdata", "u_reg_bank.bridge_error"]
to = ["u_apb_slave.prdata", "u_apb_slave.error_hold"]
reason = "read data and error set before the acknowledge rises and held until the request falls, taken when the synchronized acknowledge arrives"

# code that no input sequence reaches
[[coverage.exclude]]
module = "d2d_lane_aligner"
text = ["if (set_ready) begin"]
reason = "the assembler is idle whenever the aligner seeks or expects a start code. A line's last set, the trailer, is taken only when the assembler is idle or in the last cycle of a pixel set, and neither the trailer nor a start code set occupies it, so set_ready is always 1 in these two states"

[[coverage.exclude]]
module = "d2d_latency_mon"
text = ["end else if (count != 4'd15) begin"]
reason = "a release is pulsed only when all four partitions hold a complete line and none is reading, and only the controller removes a complete line, so every release starts a read whose first beat reaches the ISP pins 7 cycles later and the count never reaches 15"

[[coverage.exclude]]
module = "d2d_train_seq"
text = ["default: begin"]
reason = "step is only loaded with its 25 named states, each with its own case item, so the other 7 codes of the 5-bit register never occur"
