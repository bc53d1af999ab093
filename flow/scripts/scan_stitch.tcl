# Scan chains, stitched by location after global placement
#
# Each chain holds the flops of one clock domain, so no chain needs a lockup
# latch. The chain clocks follow the port list of each level: a partition
# has chains 0 to 5 on clk_core and 6 and 7 on its forwarded clock, and the
# top has its own chains on the scan ports that no partition uses.

set chain_clocks [dict create \
  d2d_stripe {clk_core clk_core clk_core clk_core clk_core clk_core phy_rx_clk phy_rx_clk} \
  d2d_rx     {clk_core clk_core clk_core clk_core clk_core clk_core clk_core apb_pclk}]

# snake band height in um
set band_height 40.0

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# clock port behind a register's clock pin, through buffers, gates and muxes
proc ::scan_clock_port { iterm } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver == "" } {
      return ""
    }
    # a clock mux is followed on its functional input
    foreach pin {CLK A0 A} {
      set next [$driver findITerm $pin]
      if { $next != "NULL" } {
        break
      }
    }
    if { $next == "NULL" } {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Port buffers stand between a scan port and its load or driver. A buffer
# here is any cell with one input and one output.
proc ::scan_buffer_pins { inst } {
  set input ""
  set output ""
  set count 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] != "SIGNAL" } {
      continue
    }
    incr count
    if { [$iterm isInputSignal] } {
      set input $iterm
    } elseif { [$iterm isOutputSignal] } {
      set output $iterm
    }
  }
  if { $count == 2 && $input != "" && $output != "" && ![[$inst getMaster] isBlock] } {
    return [list $input $output]
  }
  return {}
}

# net that a scan input port reaches through its port buffers
proc ::scan_input_net { bterm } {
  set net [$bterm getNet]
  while { $net != "NULL" } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 } {
      break
    }
    set pins [scan_buffer_pins [[lindex $loads 0] getInst]]
    if { $pins == {} } {
      break
    }
    set net [[lindex $pins 1] getNet]
  }
  return $net
}

# terminal that drives a scan output port, behind its port buffers
proc ::scan_output_terminal { bterm } {
  set terminal $bterm
  set net [$bterm getNet]
  while { $net != "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      break
    }
    set pins [scan_buffer_pins [$driver getInst]]
    if { $pins == {} } {
      break
    }
    set terminal [lindex $pins 0]
    set net [$terminal getNet]
  }
  return $terminal
}

proc ::scan_net_has_block { net } {
  if { $net == "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      return 1
    }
  }
  return 0
}

# scan ports of this level that no hardened block uses
proc ::scan_free_ports { block prefix } {
  set ports {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { ![string match "${prefix}\\\[*" $name] } {
      continue
    }
    if { $prefix == "scan_in" } {
      set used [scan_net_has_block [scan_input_net $bterm]]
    } else {
      set terminal [scan_output_terminal $bterm]
      set used [expr { [$terminal getNet] != "NULL" && [scan_net_has_block [$terminal getNet]] }]
    }
    if { !$used } {
      lappend ports $name
    }
  }
  return [lsort -dictionary $ports]
}

set scan_inputs [scan_free_ports $block scan_in]
set scan_outputs [scan_free_ports $block scan_out]
set clocks [dict get $chain_clocks [$block getName]]
if { [llength $scan_inputs] != [llength $clocks] || [llength $scan_outputs] != [llength $clocks] } {
  error "scan stitch: [llength $clocks] chains planned, free ports in [llength $scan_inputs] out [llength $scan_outputs]"
}

# scan flops by clock domain
set domain_flops [dict create]
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] == "NULL" } {
    continue
  }
  set port [scan_clock_port [$inst findITerm CLK]]
  if { [lsearch -exact $clocks $port] < 0 } {
    error "scan stitch: [$inst getName] is clocked from '$port', which has no chain"
  }
  dict lappend domain_flops $port $inst
}

# U-shaped chains: north along the west half of a strip, back south along the east half
proc ::scan_snake { insts upward band } {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr { int($y / $band) }]
    set along [expr { $row % 2 == ($upward ? 0 : 1) ? $x : -$x }]
    lappend keyed [list [expr { $upward ? $row : -$row }] $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set chains {}
foreach port [lsort -unique $clocks] {
  set count [llength [lsearch -all -exact $clocks $port]]
  set by_x {}
  foreach inst [dict get $domain_flops $port] {
    lappend by_x [list [lindex [$inst getLocation] 0] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set total [llength $by_x]
  for { set chain 0 } { $chain < $count } { incr chain } {
    set first [expr { $chain * $total / $count }]
    set last [expr { ($chain + 1) * $total / $count - 1 }]
    set middle [expr { ($first + $last) / 2 }]
    set west {}
    set east {}
    foreach item [lrange $by_x $first $middle] {
      lappend west [lindex $item 1]
    }
    foreach item [lrange $by_x [expr { $middle + 1 }] $last] {
      lappend east [lindex $item 1]
    }
    set band [expr { int($band_height * $dbu) }]
    dict lappend chains $port [concat [scan_snake $west 1 $band] [scan_snake $east 0 $band]]
  }
}

# A chain must not end on the first stage of a synchronizer.
proc ::scan_last_safe { flops } {
  set end [expr { [llength $flops] - 1 }]
  for { set index $end } { $index >= 0 } { incr index -1 } {
    if { ![string match "*stage1*" [[lindex $flops $index] getName]] } {
      break
    }
  }
  if { $index < $end } {
    set safe [lindex $flops $index]
    set flops [lreplace $flops $index $index]
    lappend flops $safe
  }
  return $flops
}

proc ::scan_output_net { block inst } {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

# Port buffer for a scan port that has none. The flow buffers its ports before
# the chains exist, while the scan outputs are still tied and the scan inputs
# unread, so some ports come out of it bare. The port keeps its own net. An
# input's buffer drives a new net, which is returned; an output's buffer is
# driven from the given net.
proc ::scan_port_buffer { bterm { inside "" } } {
  set block [ord::get_db_block]
  set name [string map {[ "" ] ""} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${name}_buffer]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth]) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set port_net [$bterm getNet]
  if { [$bterm getIoType] == "INPUT" } {
    set inside [odb::dbNet_create $block ${name}_chain]
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $inside
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $inside
  } else {
    [$buffer findITerm A] connect $inside
    [$buffer findITerm X] connect $port_net
  }
  return $inside
}

set used [dict create]
set index 0
set port_buffers 0
foreach port $clocks {
  dict incr used $port
  set flops [lindex [dict get $chains $port] [dict get $used $port]-1]
  set flops [scan_last_safe $flops]

  set scan_in [$block findBTerm [lindex $scan_inputs $index]]
  set net [scan_input_net $scan_in]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $net
  }
  if { $net == [$scan_in getNet] } {
    set net [scan_port_buffer $scan_in]
    incr port_buffers
  }
  foreach inst $flops {
    set scan_data [$inst findITerm SCD]
    if { [$scan_data getNet] != "NULL" } {
      $scan_data disconnect
    }
    $scan_data connect $net
    set net [scan_output_net $block $inst]
  }

  # the last flop drives the scan output in place of its tie
  set terminal [scan_output_terminal [$block findBTerm [lindex $scan_outputs $index]]]
  set old [$terminal getNet]
  if { $old != "NULL" } {
    $terminal disconnect
    if { [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1 } {
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if { [string match "*tie*" [[$driver getMaster] getName]] } {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old
    }
  }
  set scan_out [$block findBTerm [lindex $scan_outputs $index]]
  if { $terminal == $scan_out } {
    set port_net [$scan_out getName]
    if { [$block findNet $port_net] != "NULL" } {
      append port_net _port
    }
    $scan_out connect [odb::dbNet_create $block $port_net]
    scan_port_buffer $scan_out $net
    incr port_buffers
  } else {
    $terminal connect $net
  }

  puts "Scan chain [lindex $scan_inputs $index] to [lindex $scan_outputs $index]: [llength $flops] flops on $port"
  incr index
}
puts "Scan port buffers added: $port_buffers"
