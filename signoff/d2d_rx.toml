include = "signoff/d2d_rx.limits.toml"
design = "designs/d2d_rx.json"
patience = 6

[files]
synth = "build/d2d_rx/synth/d2d_rx.v"
def = "build/d2d_rx/final/d2d_rx.def"
gds = "build/d2d_rx/final/d2d_rx.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "d2d_stripe"
lef = "build/d2d_stripe/views/d2d_stripe.lef"
gds = "build/d2d_stripe/final/d2d_stripe.gds"
lib = { slow = "build/d2d_stripe/views/d2d_stripe_slow.lib", typical = "build/d2d_stripe/views/d2d_stripe_typ.lib", fast = "build/d2d_stripe/views/d2d_stripe_fast.lib" }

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
