# ISP port buffers joined to their registers, after global placement
#
# Port buffering comes after the regions are made, so the ISP output buffers
# belong to no group and the placer leaves them outside the closed ISP
# region, in the north strip over partitions 1 and 2. Each buffer moves onto
# its register and joins the region's group, and detailed placement sets it
# down beside the register. The buffer's own delay also keeps the output's
# hold budget, which would otherwise take hold cells in the column.

source [file join $::env(DESIGN_HOME) scripts scan_stitch.tcl]

set block [ord::get_db_block]
set group [$block findGroup isp_output]
set moved 0
foreach bterm [$block getBTerms] {
  if { ![string match "isp*" [$bterm getName]] } {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
    if { ![$iterm isOutputSignal] || [$buffer findITerm CLK] != "NULL" } {
      continue
    }
    set input [[$buffer findITerm A] getNet]
    foreach driver [$input getITerms] {
      if { [$driver isOutputSignal] } {
        lassign [[$driver getInst] getLocation] x y
        $buffer setLocation $x $y
        $group addInst $buffer
        incr moved
      }
    }
  }
}
puts "ISP port buffers moved into the column: $moved"
