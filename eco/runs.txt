# Runs added by the changes: bench top, plusargs, and the failure that the run shows on the
# release 1.0 RTL, or nothing where it passes there too
d2d_tb          | +test=sweep_stop_first  | TRAIN_STATUS 00000001 300 cycles after group 1 stopped at tap 0
d2d_tb          | +test=sweep_stop_middle | TRAIN_STATUS 00000001 300 cycles after group 2 stopped at tap 16
d2d_tb          | +test=sweep_stop_last   | maps ready never came
d2d_tb          | +test=stop_in_reset     |
release_drop_tb |                         | SRAM 0 of stripe 1 starts a read after lb_release with lb_drop
