# Drops one layer's obstructions from a written LEF, where that layer holds
# only the block's supply pins and the level above must cross it.
proc ::drop_obstruction { lef drop_layer } {
  set stream [open $lef]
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
      set skip [expr { $layer == $drop_layer }]
    }
    if { !($in_obs && $skip) } {
      lappend kept $line
    }
  }
  set stream [open $lef w]
  puts -nonewline $stream [join $kept "\n"]
  close $stream
}
