# The top's functional constraints with 1.2 ns of setup uncertainty on clk_core, a miss that the
# post-route ECO must report as a failure when it runs no round
source [file join [file dirname [info script]] .. .. constraints d2d_rx.func.sdc]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
