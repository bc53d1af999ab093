# After global placement: the control registers are set free for
# legalization, then the ISP port buffers join their registers.

foreach register $::control_registers {
  $register setPlacementStatus PLACED
}

source [file join $::env(DESIGN_HOME) scripts isp_buffers.tcl]
