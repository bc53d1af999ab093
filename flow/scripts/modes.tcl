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

# Partition input budgets, at the top only
# A partition's timing view holds only its own part of an input path, so the
# top's setup check let the wire from the sequencer's trn_check register to
# partition 0 take 4.7 ns of the 4.0 ns that the partition's budget leaves
# outside it, in flat timing. With the views' setup of about -1.0 ns and the
# partitions' insertion of about 1.7 ns, a bound of 4.5 ns from the launching
# register's clock keeps the outside part of every core input within the
# budget with about 0.2 ns to spare. The bound is the layout's alone: flat
# timing checks the budgets themselves.
if { [llength [get_cells -quiet u_stripe0]] } {
  set budget_inputs [get_pins -filter "direction == input" \
    {u_stripe*/lb_release u_stripe*/lb_drop u_stripe*/trn_* u_stripe*/cfg_*}]
  set_max_delay 4.5 -from [get_clocks clk_core] -to $budget_inputs
}
