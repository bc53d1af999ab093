# Registers of the partitions' status outputs, before global placement
#
# The realignment controller registers every partition's line buffer status
# (the lb_* outputs), the register master its cfg_rdata and
# cfg_ready, and the register bank its cfg_irq. Left free, these units
# followed the register bank east, and the lb_line wires of partition 0 ran
# 3.7 mm of the partition's 4.0 ns output budget. Each of these registers
# takes one partition's output only, so it is set down below that
# partition's pin, as the first stripe stage is, and held there while the
# rest is placed around it. The long wire to the shared logic then lies
# between two top registers, with the whole period for it. The registers
# that drive partition inputs stay free beside their logic: held below the
# partitions as well, the cfg_wdata registers put 2 mm of wire behind the
# register master's request logic and missed setup by 0.07 ns in flat
# timing, while the inputs' budget keeps 0.3 ns at 3.7 mm. Two closed
# regions and an array of all the controller's and register master's
# registers at the band's center had stopped global routing.

set block [ord::get_db_block]
set ::control_registers {}

# the register at the other end of a partition pin's net, behind up to four buffers
proc ::boundary_register { iterm } {
  set net [$iterm getNet]
  set output [$iterm isOutputSignal]
  for { set buffers 0 } { $buffers <= 4 } { incr buffers } {
    set others {}
    foreach other [$net getITerms] {
      if { [$other getInst] == [$iterm getInst] } {
        continue
      }
      if { $output ? [$other isInputSignal] : [$other isOutputSignal] } {
        lappend others $other
      }
    }
    if { [llength $others] != 1 } {
      return ""
    }
    set inst [[lindex $others 0] getInst]
    if { [$inst findITerm CLK] != "NULL" } {
      return $inst
    }
    set next ""
    foreach candidate [$inst getITerms] {
      if { $output ? [$candidate isOutputSignal] : [$candidate isInputSignal] } {
        set next $candidate
      }
    }
    if { $next == "" || [$next getNet] == "NULL" } {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

set row_height [ord::microns_to_dbu 3.78]
set halo [ord::microns_to_dbu 1.0]
foreach partition [lsort [lmap inst [$block getInsts] {
    expr { [[$inst getMaster] getName] == "d2d_stripe" ? [$inst getName] : [continue] } }]] {
  set inst [$block findInst $partition]
  set bottom [[$inst getBBox] yMin]
  set placed 0
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![regexp {^(lb_count|lb_line|lb_busy|lb_run_start|lb_lost|lb_next_|cfg_rdata|cfg_ready|cfg_irq)} $pin] } {
      continue
    }
    set register [boundary_register $iterm]
    if { $register == "" } {
      error "control placement: $partition/$pin reaches no single top register"
    }
    set name [string map {\\ ""} [$register getName]]
    if { ![regexp {^u_(realign|cfg_master|reg_bank)\.} $name] } {
      error "control placement: $partition/$pin reaches $name, outside the controller and the register units"
    }
    set box [$iterm getBBox]
    set width [[$register getMaster] getWidth]
    set x [expr { ([$box xMin] + [$box xMax] - $width) / 2 }]
    set y [expr { $bottom - $halo - (3 + $placed % 3) * $row_height }]
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    lappend ::control_registers $register
    incr placed
  }
  puts "Status registers held below $partition: $placed"
  if { $placed != 36 } {
    error "control placement: expected 36 status registers below $partition, found $placed"
  }
}
