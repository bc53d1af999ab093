include = ["signoff/d2d_stripe.limits.toml", "signoff/d2d_stripe.chain_ends.toml"]
design = "designs/d2d_stripe.json"
patience = 4

[files]
synth = "build/d2d_stripe/synth/d2d_stripe.v"
def = "build/d2d_stripe/final/d2d_stripe.def"
gds = "build/d2d_stripe/final/d2d_stripe.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# the pass-map SRAM of the top, which the shared testbench simulates around the partition
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/d2d_stripe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/d2d_stripe.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# partition port budgets
[[timing.port]]
name = "phy_rx_data*"
modes = ["func"]
input_ns = [0.0, 2.4]
against = "pin"

[[timing.port]]
name = "scan_en"
input_pct = [0, 40]

[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "sg13g2_buf_4"
load_ff = 10

# clock-domain crossings between clk_core and phy_rx_clk
# The scan chain ends have entries of their own in d2d_stripe.chain_ends.toml, which make chain-ends
# writes from the routed netlist. Included entries are matched ahead of those below, so the synchronizer
# entry, which names the write pointers without a 'to', does not take a chain end.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_reset_sync_core.stage1", "u_reset_sync_core.stage2", "u_reset_sync_fwd.stage1", "u_reset_sync_fwd.stage2"]
reason = "asynchronous core reset, released through a synchronizer in each domain"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n"]
reason = "in scan mode the reset synchronizers pass the pin straight through, so the tester drives every reset directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_datapath.g_lane[*].u_fifo.u_read_pointer.code", "u_datapath.g_lane[*].u_fifo.u_write_pointer.code", "u_dp_reset.request_fwd", "u_dp_reset.cleared_fwd", "u_regs.align_restart_toggle", "u_regs.count_clear_toggle", "u_regs.read_seen", "u_regs.read_toggle", "u_train_window.done_toggle", "u_train_window.start_toggle"]
reason = "Gray-coded FIFO pointers, the datapath reset request and acknowledge and request toggles, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_monitor.edge_code"]
reason = "two-bit Gray count of forwarded edges, each bit into a two-stage synchronizer, which reads the old or the new count because an edge changes one bit"

[[crossing]]
scheme = "qualified"
from = ["u_datapath.g_lane[*].u_fifo.g_word[*].bits_high", "u_datapath.g_lane[*].u_fifo.g_word[*].bits_low"]
reason = "FIFO words, read only at addresses below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_train_window.tap_held"]
to = ["u_train_window.window_tap"]
reason = "tap of a check window, held from the start toggle to the end of the window and taken when the synchronized toggle arrives"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane_front.u_eye_log.last_pass"]
to = ["u_train_window.trn_pass"]
reason = "window results, which change only at a window's end and are taken when the synchronized done toggle arrives"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_addr"]
to = ["u_regs.fwd_rdata"]
reason = "register address of a lane-status read, held until the read is acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_regs.fwd_rdata"]
to = ["u_regs.cfg_rdata"]
reason = "lane-status read data, held until the next request and taken when the synchronized acknowledge arrives"

[[crossing]]
scheme = "static"
from = ["u_lane_repair.skip_high", "u_lane_repair.skip_low"]
to = ["u_lane_repair.lane_valid", "u_lane_repair.lane_word"]
reason = "repair selects change only while the datapath reset holds the repair stage; an assertion checks it in every bench run"
