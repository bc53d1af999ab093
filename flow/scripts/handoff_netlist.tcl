# Routed netlist of one level, with or without supply pins
#
# The netlist without supply pins leaves out the cells that have no signal
# pin (filler and decap), as the flow's own netlist does. It keeps the
# antenna diodes, which load their nets in the SPEF. The netlist with supply
# pins keeps every cell.

read_db $::env(HANDOFF_DB)

if { $::env(HANDOFF_SUPPLY) } {
  write_verilog -include_pwr_gnd $::env(HANDOFF_OUT)
} else {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} } {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(HANDOFF_OUT)
}
