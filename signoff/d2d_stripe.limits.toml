# Partition d2d_stripe: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
# twice the planned 30,000 cells
cells = 60000

[limits]
# half of the 3% static drop; the top takes the other half
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.666

# functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "phy_rx_clk"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

# scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]
