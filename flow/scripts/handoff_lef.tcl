# Abstract of the routed top

read_db $::env(HANDOFF_DB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)

# Signals stop at TopMetal1, so TopMetal2 holds only the supply straps, which
# are the pins VDD and VSS. Its blockage over the whole block goes, so that
# the chip grid can land on these straps wherever it needs to.
set stream [open $::env(HANDOFF_OUT)]
set lines [split [read $stream] "\n"]
close $stream
set kept {}
set in_obs 0
set skip 0
foreach line $lines {
  if { [regexp {^\s*OBS\s*$} $line] } {
    set in_obs 1
  } elseif { $in_obs && [regexp {^\s*END\s*$} $line] } {
    set in_obs 0
  }
  if { $in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
    set skip [expr { $layer == "TopMetal2" }]
  }
  if { !($in_obs && $skip) } {
    lappend kept $line
  }
}
set stream [open $::env(HANDOFF_OUT) w]
puts -nonewline $stream [join $kept "\n"]
close $stream
