# Both modes in one session, once the clock tree stands
#
# The flow reads the functional constraints only, which leaves hold between
# the former clock domains in scan capture unrepaired. The shift mode gets
# scenes of its own at both corners, so every later repair sees its hold
# checks too. Commands go on in the functional mode.

set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
