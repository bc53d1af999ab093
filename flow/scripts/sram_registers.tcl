# Line-buffer read registers in front of their SRAM pins, before global placement
#
# The SRAM's clock to output takes most of the period, so each A_DOUT bit must
# reach its register over a short wire. Left free, global placement pulls the
# registers toward the select logic behind them, into the gaps between the
# macros. Each register is set down in front of its pin here, in two staggered
# rows outside the halo, and held there while the rest is placed around it.

set block [ord::get_db_block]
# as MACRO_PLACE_HALO in the config, which this stage does not see
set halo [ord::microns_to_dbu 4.0]
set ::sram_registers {}

foreach sram [$block getInsts] {
  if { [[$sram getMaster] getName] != "RM_IHPSG13_1P_256x48_c2_bm_bist" } {
    continue
  }
  set macro [$sram getBBox]
  foreach iterm [$sram getITerms] {
    if { ![regexp {^A_DOUT\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit] } {
      continue
    }
    # the register, behind any buffers that the early repair put on the pin
    set register ""
    set buffers 0
    set net [$iterm getNet]
    while { $register == "" && $buffers < 4 } {
      set loads {}
      foreach load [$net getITerms] {
        if { [$load isInputSignal] } {
          lappend loads [$load getInst]
        }
      }
      if { [llength $loads] != 1 } {
        break
      }
      set load [lindex $loads 0]
      if { [$load findITerm CLK] != "NULL" } {
        set register $load
        break
      }
      set outputs {}
      foreach candidate [$load getITerms] {
        if { [$candidate isOutputSignal] } {
          lappend outputs $candidate
        }
      }
      if { [llength $outputs] != 1 } {
        break
      }
      incr buffers
      set net [[lindex $outputs 0] getNet]
    }
    if { $register == "" } {
      error "sram registers: [$sram getName]/A_DOUT\[$bit\] drives no single register"
    }

    set pin [$iterm getBBox]
    set width [[$register getMaster] getWidth]
    set height [[$register getMaster] getHeight]
    set x [expr { ([$pin xMin] + [$pin xMax] - $width) / 2 }]
    set row [expr { $bit % 2 }]
    if { [$pin yMax] >= [$macro yMax] } {
      set y [expr { [$macro yMax] + $halo + $row * $height }]
    } else {
      set y [expr { [$macro yMin] - $halo - ($row + 1) * $height }]
    }
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    lappend ::sram_registers $register
  }
}
puts "SRAM read registers held in front of their pins: [llength $::sram_registers]"
if { [llength $::sram_registers] != 192 } {
  error "sram registers: expected 192 read registers, found [llength $::sram_registers]"
}
