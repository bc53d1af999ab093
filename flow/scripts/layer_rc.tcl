# Layer RC for estimates and extraction
#
# The platform's file sets every via to a tenth of the resistance that the
# kit's technology LEF gives it, and the value stays in the database, where the
# router's extraction reads it. The LEF's cut resistances are put back after
# it, as sign-off's extraction uses them: with the platform's values the top's
# extracted setup read 0.39 ns better than sign-off's on a register read path.
source $::env(PLATFORM_DIR)/setRC.tcl

set lef [open $::env(TECH_LEF)]
set layer ""
set cut 0
foreach line [split [read $lef] "\n"] {
  if { [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name] } {
    set layer $name
    set cut 0
  } elseif { [regexp {^\s*END\s+(\S+)} $line -> name] && $name == $layer } {
    set layer ""
  } elseif { $layer != "" && [regexp {^\s*TYPE\s+CUT\s*;} $line] } {
    set cut 1
  } elseif { $layer != "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] } {
    set_layer_rc -via $layer -resistance [expr { $ohms / 1000.0 }]
  }
}
close $lef
