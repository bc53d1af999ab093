# Hand-off constraints of one level in one mode
#
# The committed SDC counts the port budgets from the mean clock arrival at
# the level's registers, which it measures on the loaded layout. Here it is
# read on the routed level with the SPEF of all three corners, so that the
# reference register is the one nearest the mean at every corner, and then
# written out with the reference pins and numbers resolved.

define_corners slow typ fast
foreach corner {slow typ fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_DB)
foreach corner {slow typ fast} {
  read_spef -corner $corner [string map [list CORNER $corner] $::env(HANDOFF_SPEF)]
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -digits 6 $::env(HANDOFF_OUT)
