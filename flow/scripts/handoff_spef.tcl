# Extracted parasitics of one level at one corner
#
# The kit's extraction rules are nominal. Sign-off takes their capacitance
# 12% up at the slow corner and 12% down at the fast one, so the same factors
# go onto ground and coupling capacitance here. This runs in the open tool,
# since the router's own tool has no adjust_rc, and it reads the DEF, since
# the open tool cannot read the router's database.

set corner $::env(HANDOFF_CORNER)

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
if { $factor != 1.0 } {
  adjust_rc -cc_factor $factor -gndc_factor $factor
}
write_spef $::env(HANDOFF_OUT)
