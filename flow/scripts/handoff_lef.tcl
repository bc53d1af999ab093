# Abstract of the routed top

source [file join $::env(DESIGN_HOME) scripts lef_obstruction.tcl]

read_db $::env(HANDOFF_DB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)

# Signals stop at TopMetal1, so TopMetal2 holds only the supply straps, which
# are the pins VDD and VSS. Its blockage over the whole block goes, so that
# the chip grid can land on these straps wherever it needs to.
drop_obstruction $::env(HANDOFF_OUT) TopMetal2
