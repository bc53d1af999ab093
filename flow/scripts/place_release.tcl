# After global placement: the SRAM read registers are set free for
# legalization, and the scan chains are stitched by location.

foreach register $::sram_registers {
  $register setPlacementStatus PLACED
}
puts "SRAM read registers released for legalization: [llength $::sram_registers]"

source [file join $::env(DESIGN_HOME) scripts scan_stitch.tcl]
