include = "signoff/d2d_stripe.limits.toml"
design = "designs/d2d_stripe.json"
patience = 4

[files]
synth = "build/d2d_stripe/synth/d2d_stripe.v"
def = "build/d2d_stripe/final/d2d_stripe.def"
gds = "build/d2d_stripe/final/d2d_stripe.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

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
