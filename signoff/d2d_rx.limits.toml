# Top d2d_rx: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
# twice the planned 16,000 cells of the top's own logic
cells = 32000

[limits]
# half of the 3% static drop; each partition takes the other half
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 6.666

# functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "phy*_rx_clk"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

# scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# lanes, counted from the forwarded clock pin
[[timing.port]]
name = "phy*_rx_data*"
modes = ["func"]
input_ns = [0.0, 2.4]
against = "pin"

[[timing.port]]
name = "phy*_tap_ctrl*"
modes = ["func"]
output_ns = [0.0, 3.0]

# stripe outputs to the ISP
[[timing.port]]
name = "isp*"
modes = ["func"]
output_ns = [0.0, 3.3]

# APB and interrupt
[[timing.port]]
name = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr*", "apb_pwdata*", "apb_prdata*", "apb_pready", "apb_pslverr", "irq"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# 16 pixels a cycle from first to last pixel of a released line
[[goal]]
figure = "bench_line_pixels_per_cycle"
min = 16.0

# release of an aligned line to its first output pixel
[[goal]]
figure = "bench_release_latency_cycles"
max = 9

# outline, macros included: four partitions at the starting utilization of
# 62% with their channels and the top's band, under 7 mm2
[[goal]]
figure = "die_area_um2"
max = 7000000
