# Timing model of the routed top at one corner in one mode
#
# Run once for each corner and mode, each in a session of its own: with
# several corners loaded the fast model gets the slow clock-to-output. As for
# the partition's views, the model is written without the SDC's port drivers
# and derates, which the chip applies itself.

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

set sdc [file join $::env(OBJECTS_DIR) handoff_${mode}_$corner.sdc]
set source [open $::env(HANDOFF_SDC)]
set target [open $sdc w]
foreach line [split [read $source] "\n"] {
  if { ![string match "set_driving_cell*" $line] && ![string match "set_timing_derate*" $line] } {
    puts $target $line
  }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $sdc

# The SDC's mean-arrival queries fix each net's reduced model, which the
# loads set after them would then miss. Reading the parasitics again after
# the SDC brings them in.
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_${mode}_$corner $::env(HANDOFF_OUT)
