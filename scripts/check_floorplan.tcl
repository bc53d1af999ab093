# Floorplan and scan targets on a placed level
#
# Runs in the flow's environment (its config.mk), reads the placed DEF given
# in CHECK_DEF and the level's limits in CHECK_LIMITS, and exits with 1 on any
# miss. Every item is printed, and an item that cannot be measured fails.

set design $::env(DESIGN_NAME)
set passed 0
set failed 0

proc ::result { ok name detail } {
  if { $ok } {
    puts "PASS $name: $detail"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

proc ::um { dbu } {
  return [expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc ::near { a b tolerance } {
  return [expr { abs($a - $b) <= $tolerance }]
}

# one-input, one-output cells that repair may put on a scan path
proc ::buffer_output { inst } {
  if { [[$inst getMaster] isBlock] || [$inst findITerm SCD] != "NULL" } {
    return ""
  }
  set inputs 0
  set output ""
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] != "SIGNAL" } {
      continue
    }
    if { [$iterm isInputSignal] } {
      incr inputs
    } elseif { [$iterm isOutputSignal] } {
      set output $iterm
    }
  }
  if { $inputs == 1 && $output != "" } {
    return $output
  }
  return ""
}

proc ::is_port { object } {
  return [string match "*dbBTerm*" $object]
}

# input pins and ports that a net reaches through buffers
proc ::reached_loads { net } {
  set loads {}
  set nets [list $net]
  while { $nets != {} } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { $net == "NULL" } {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend loads $bterm
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set output [buffer_output [$iterm getInst]]
      if { $output != "" } {
        lappend nets [$output getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# clock port behind a clock pin, through buffers, gates and the clock muxes
proc ::clock_port { iterm } {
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
    set next "NULL"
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

proc ::limit_value { file table key } {
  set current ""
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^\s*\[([^\]]+)\]} $line -> name] } {
      set current $name
    } elseif { $current == $table && [regexp "^\\s*$key\\s*=\\s*\"(\[^\"\]*)\"" $line -> value] } {
      close $stream
      return $value
    }
  }
  close $stream
  error "$key not found under \[$table\] in $file"
}

# Design
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]

set macros {}
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$inst isPlaced] } {
    incr unplaced
  }
  if { [$master isBlock] } {
    lappend macros $inst
  } elseif { ![$master isFiller] } {
    lappend cells $inst
  }
}
result [expr { $unplaced == 0 }] placed "$unplaced instances not placed"

# Utilization: the synthesized netlist before scan, and the placed cells
set netlist_area 0.0
set netlist_cells 0
foreach file $::env(SYNTH_NETLIST_FILES) {
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> name] } {
      set master [[ord::get_db] findMaster $name]
      if { $master != "NULL" } {
        set netlist_area [expr { $netlist_area + [um [$master getWidth]] * [um [$master getHeight]] }]
        incr netlist_cells
      }
    }
  }
  close $stream
}
set placed_area 0.0
foreach inst [concat $cells $macros] {
  set box [$inst getBBox]
  set placed_area [expr { $placed_area + [um [$box getDX]] * [um [$box getDY]] }]
}
set start [expr { 100.0 * $netlist_area / $core_area }]
set now [expr { 100.0 * $placed_area / $core_area }]

# Routing layers and supply pins, against the limits
set limits $::env(CHECK_LIMITS)
set top_layer [limit_value $limits routing top_layer]
set supply_layer [limit_value $limits routing top_supply_layer]
result [expr { $::env(MAX_ROUTING_LAYER) == $top_layer }] routing_layer \
  "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), limit $top_layer"
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
        lappend supply_layers $layer
      } elseif { [[$box getTechLayer] getRoutingLevel] > $top_level } {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
result [expr { $supply_layers == [list $supply_layer] }] supply_pins "on $supply_layers, limit $supply_layer"
result [expr { $high_pins == {} }] pin_layers "[llength $high_pins] signal pins above $top_layer"

# Keep-outs: no cell within a macro's halo
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x1 [expr { [um [$box xMin]] - $halo_x }]
  set y1 [expr { [um [$box yMin]] - $halo_y }]
  set x2 [expr { [um [$box xMax]] + $halo_x }]
  set y2 [expr { [um [$box yMax]] + $halo_y }]
  foreach inst $cells {
    set cell [$inst getBBox]
    if { [um [$cell xMax]] > $x1 && [um [$cell xMin]] < $x2 && [um [$cell yMax]] > $y1 && [um [$cell yMin]] < $y2 } {
      incr intruders
    }
  }
}
result [expr { $intruders == 0 }] macro_halo "$intruders cells within $halo_x x $halo_y um of a macro"

# Pin positions
proc ::pin_center { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    error "no port $name"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc ::on_edge { names edge } {
  set die [[ord::get_db_block] getDieArea]
  set misses 0
  foreach name $names {
    lassign [pin_center $name] x y
    if { ($edge == "north" && ![near $y [um [$die yMax]] 1.0]) || ($edge == "south" && ![near $y [um [$die yMin]] 1.0]) } {
      incr misses
    }
  }
  return $misses
}

proc ::west_to_east { names } {
  set last -1.0
  foreach name $names {
    set x [lindex [pin_center $name] 0]
    if { $x <= $last } {
      return 0
    }
    set last $x
  }
  return 1
}

proc ::port_names { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# bump order of one PHY group: lanes 0 to 12, clock, lanes 13 to 25, tap control
proc ::bump_order { prefix } {
  set names {}
  for { set lane 0 } { $lane < 26 } { incr lane } {
    if { $lane == 13 } {
      lappend names ${prefix}_rx_clk
    }
    lappend names "${prefix}_rx_data\[[expr { 2 * $lane + 1 }]\]" "${prefix}_rx_data\[[expr { 2 * $lane }]\]"
  }
  return [concat $names [lreverse [port_names "${prefix}_tap_ctrl*"]]]
}

# Scan: every flop a scan flop, chains traced from scan_in to scan_out
set scan_flops {}
set plain_flops {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if { [$inst findITerm SCD] != "NULL" } {
    lappend scan_flops $inst
  } elseif { [string match "sg13g2_df*" $name] } {
    lappend plain_flops $inst
  }
}
result [expr { $plain_flops == {} && $scan_flops != {} }] scan_flops \
  "[llength $scan_flops] scan flops, [llength $plain_flops] plain"

set scan_enable_misses 0
set scan_enable [[$block findBTerm scan_en] getNet]
set enabled [dict create]
foreach load [reached_loads $scan_enable] {
  if { ![is_port $load] } {
    dict set enabled [[$load getInst] getName] 1
  }
}
foreach inst $scan_flops {
  if { ![dict exists $enabled [$inst getName]] } {
    incr scan_enable_misses
  }
}
result [expr { $scan_enable_misses == 0 }] scan_enable "$scan_enable_misses scan flops not on scan_en"

# trace one chain; returns its flops, or an error message
proc ::trace_chain { scan_in scan_out } {
  set block [ord::get_db_block]
  set net [[$block findBTerm $scan_in] getNet]
  set flops {}
  set seen [dict create]
  while { 1 } {
    set next {}
    set ends 0
    foreach load [reached_loads $net] {
      if { [is_port $load] } {
        if { [$load getName] == $scan_out } {
          incr ends
        }
      } elseif { [[$load getMTerm] getName] == "SCD" } {
        lappend next [$load getInst]
      }
    }
    if { $ends == 1 && $next == {} } {
      return $flops
    }
    if { [llength $next] != 1 } {
      return "error: [llength $next] scan loads after [llength $flops] flops"
    }
    set flop [lindex $next 0]
    if { [dict exists $seen [$flop getName]] } {
      return "error: loop at [$flop getName]"
    }
    dict set seen [$flop getName] 1
    lappend flops $flop
    set net [[$flop findITerm Q] getNet]
  }
}

if { $design == "d2d_stripe" } {
  set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core phy_rx_clk phy_rx_clk}
  set first_chain 0
} else {
  set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_core apb_pclk}
  set first_chain 32
}
set in_chains [dict create]
for { set chain 0 } { $chain < 8 } { incr chain } {
  set number [expr { $first_chain + $chain }]
  set clock [lindex $chain_clocks $chain]
  set flops [trace_chain "scan_in\[$number\]" "scan_out\[$number\]"]
  if { [string match "error:*" $flops] } {
    result 0 scan_chain_$number $flops
    continue
  }
  set wrong 0
  foreach flop $flops {
    dict set in_chains [$flop getName] 1
    if { [clock_port [$flop findITerm CLK]] != $clock } {
      incr wrong
    }
  }
  set last [lindex $flops end]
  set safe_end [expr { $last != "" && ![string match "*stage1*" [$last getName]] }]
  result [expr { $wrong == 0 && $safe_end && [llength $flops] > 0 }] scan_chain_$number \
    "[llength $flops] flops on $clock, $wrong on another clock, ends on [expr { $last == "" ? "nothing" : [$last getName] }]"
}
set orphans [expr { [llength $scan_flops] - [dict size $in_chains] }]
result [expr { $orphans == 0 }] scan_coverage "$orphans scan flops in no chain"

# Level floorplan
if { $design == "d2d_stripe" } {
  result [expr { [near $start 62.0 2.0] }] utilization_start \
    [format "%.1f%% of the core from the netlist (%d cells), target 62%%" $start $netlist_cells]
  result [expr { $now <= 80.0 }] utilization_placed [format "%.1f%% placed, at most 80%%" $now]
  result [expr { [near $die_width 1280.0 10.0] && $die_height <= 1175.0 }] outline \
    [format "%.2f x %.2f um" $die_width $die_height]

  # line-buffer SRAMs: 2x2 in the southern half, flush with the core's sides, pins on a shared channel
  set rows [dict create]
  foreach macro $macros {
    set box [$macro getBBox]
    dict lappend rows [$box yMin] $macro
  }
  set row_keys [lsort -integer [dict keys $rows]]
  set ok [expr { [llength $macros] == 4 && [llength $row_keys] == 2 }]
  set detail "[llength $macros] SRAMs in [llength $row_keys] rows"
  if { $ok } {
    lassign $row_keys lower upper
    foreach key $row_keys orientation {MX R0} {
      set pair [lsort -command { apply { { a b } { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } } } } [dict get $rows $key]]
      lassign $pair west east
      set gap [um [expr { [[$east getBBox] xMin] - [[$west getBBox] xMax] }]]
      set flush [expr { [[$west getBBox] xMin] == [$core xMin] && [[$east getBBox] xMax] == [$core xMax] }]
      set oriented [expr { [$west getOrient] == $orientation && [$east getOrient] == $orientation }]
      set ok [expr { $ok && $flush && $oriented && $gap >= 86.0 && $gap <= 88.0 }]
      append detail [format ", %s row: gap %.2f um, flush %d, orientations %s %s" $orientation $gap $flush \
        [$west getOrient] [$east getOrient]]
    }
    set channel [um [expr { $upper - [[[lindex [dict get $rows $lower] 0] getBBox] yMax] }]]
    set top_edge [um [[[lindex [dict get $rows $upper] 0] getBBox] yMax]]
    set ok [expr { $ok && $channel >= 60.0 && $top_edge <= $die_height / 2 }]
    append detail [format ", channel %.2f um, block top at %.1f um" $channel $top_edge]
  }
  result $ok sram_block $detail

  # PHY pins north in bump order, the rest south around clk_core at the center
  set north [bump_order phy]
  set south {}
  foreach name [port_names *] {
    if { [lsearch -exact $north $name] < 0 && [[$block findBTerm $name] getSigType] == "SIGNAL" } {
      lappend south $name
    }
  }
  set misses [expr { [on_edge $north north] + [on_edge $south south] }]
  set ordered [west_to_east $north]
  result [expr { $misses == 0 && $ordered }] pins_north_order \
    "[llength $north] PHY pins, bump order west to east [expr { $ordered ? "kept" : "broken" }], $misses off their edge"
  set center [expr { $die_width / 2 }]
  set spread 0.0
  foreach name $south {
    set spread [expr { max($spread, abs([lindex [pin_center $name] 0] - $center)) }]
  }
  set clock_offset [expr { abs([lindex [pin_center clk_core] 0] - $center) }]
  result [expr { $spread <= 120.0 && $clock_offset <= 1.0 }] pins_south_center \
    [format "%d pins within %.1f um of the center, clk_core %.2f um off" [llength $south] $spread $clock_offset]
} else {
  result [expr { $die_width * $die_height < 7.0e6 }] die_area \
    [format "%.2f x %.2f um, %.3f mm2, under 7.0" $die_width $die_height [expr { $die_width * $die_height / 1e6 }]]
  set ratio [expr { $die_width / $die_height }]
  result [expr { $ratio >= 3.8 && $ratio <= 4.3 }] aspect [format "%.2f:1, about 4:1" $ratio]
  # the top's own regions: the core less the partitions and the keep-outs
  set partition_area 0.0
  foreach macro $macros {
    if { [[$macro getMaster] getName] == "d2d_stripe" } {
      set box [$macro getBBox]
      set partition_area [expr { $partition_area + [um [$box getDX]] * [um [$box getDY]] }]
    }
  }
  set keep_out_area 0.0
  foreach blockage [$block getBlockages] {
    if { [$blockage isSoft] } {
      continue
    }
    set box [$blockage getBBox]
    set keep_out_area [expr { $keep_out_area + [um [$box getDX]] * [um [$box getDY]] }]
  }
  set own [expr { 100.0 * ($placed_area - $partition_area) / ($core_area - $partition_area - $keep_out_area) }]
  result [expr { $own <= 62.0 }] utilization \
    [format "%.1f%% of the top's own regions placed, at most 62%%" $own]

  # partitions in a row, R0, channels of at most 40 um
  set partitions {}
  foreach macro $macros {
    if { [[$macro getMaster] getName] == "d2d_stripe" } {
      lappend partitions $macro
    }
  }
  set partitions [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $partitions]
  set names {}
  set xs {}
  set ys {}
  set orientations {}
  foreach partition $partitions {
    lappend names [$partition getName]
    lappend xs [um [[$partition getBBox] xMin]]
    lappend ys [um [[$partition getBBox] yMin]]
    lappend orientations [$partition getOrient]
  }
  set width [um [[[lindex $partitions 0] getMaster] getWidth]]
  set gaps {}
  foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
    lappend gaps [format %.2f [expr { $b - $a - $width }]]
  }
  set ok [expr { $names == {u_stripe0 u_stripe1 u_stripe2 u_stripe3} && [lsort -unique $orientations] == "R0" \
    && [llength [lsort -unique $ys]] == 1 && [lindex $gaps 0] <= 40.0 && [lindex $gaps 2] <= 40.0 \
    && [lindex $gaps 1] >= [lindex $gaps 0] }]
  result $ok partitions "$names at x $xs, orientations [lsort -unique $orientations], gaps $gaps um"

  # keep-outs: no cell in a channel or a side margin
  set partition_box [[lindex $partitions 0] getBBox]
  set y1 [um [$partition_box yMin]]
  set y2 [um [$partition_box yMax]]
  set spans [list [list 0.0 [lindex $xs 0]] \
    [list [expr { [lindex $xs 0] + $width }] [lindex $xs 1]] \
    [list [expr { [lindex $xs 2] + $width }] [lindex $xs 3]] \
    [list [expr { [lindex $xs 3] + $width }] $die_width]]
  set intruders 0
  foreach inst $cells {
    set box [$inst getBBox]
    foreach span $spans {
      lassign $span x1 x2
      if { [um [$box xMax]] > $x1 && [um [$box xMin]] < $x2 && [um [$box yMax]] > $y1 && [um [$box yMin]] < $y2 } {
        incr intruders
      }
    }
  }
  result [expr { $intruders == 0 }] channel_keep_out "$intruders cells in the channels and side margins"

  # PHY pins right above the matching partition pins
  set misses 0
  set order 1
  foreach partition $partitions group {0 1 2 3} {
    set names [bump_order phy$group]
    set order [expr { $order && [west_to_east $names] }]
    incr misses [on_edge $names north]
    set master [$partition getMaster]
    foreach name $names {
      set inner [$master findMTerm [regsub "^phy$group" $name phy]]
      set box [$inner getBBox]
      set x [expr { [um [[$partition getBBox] xMin]] + [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] }]
      if { ![near [lindex [pin_center $name] 0] $x 0.5] } {
        incr misses
      }
    }
  }
  result [expr { $misses == 0 && $order }] pins_phy \
    "$misses PHY pins off their place above the partition, bump order [expr { $order ? "kept" : "broken" }]"

  # ISP channels at the north center in channel order, the rest at the south center
  set isp {}
  foreach stripe {0 1 2 3} {
    lappend isp [port_names "isp${stripe}_*"]
  }
  set isp_misses [on_edge [concat {*}$isp] north]
  set column [expr { ([lindex $xs 1] + $width + [lindex $xs 2]) / 2 }]
  set channel_order 1
  set spread 0.0
  foreach a [lrange $isp 0 end-1] b [lrange $isp 1 end] {
    set max_a [tcl::mathfunc::max {*}[lmap name $a { lindex [pin_center $name] 0 }]]
    set min_b [tcl::mathfunc::min {*}[lmap name $b { lindex [pin_center $name] 0 }]]
    set channel_order [expr { $channel_order && $max_a < $min_b }]
  }
  foreach name [concat {*}$isp] {
    set spread [expr { max($spread, abs([lindex [pin_center $name] 0] - $column)) }]
  }
  result [expr { $isp_misses == 0 && $channel_order && $spread <= 60.0 }] pins_isp \
    [format "%d ISP pins, channel order %d, within %.1f um of the column center" [llength [concat {*}$isp]] $channel_order $spread]
  set south [concat clk_core rst_core_n [port_names apb_*] irq scan_mode scan_en [port_names scan_in*] [port_names scan_out*]]
  set misses [on_edge $south south]
  set spread 0.0
  foreach name $south {
    set spread [expr { max($spread, abs([lindex [pin_center $name] 0] - $column)) }]
  }
  set clock_offset [expr { abs([lindex [pin_center clk_core] 0] - $column) }]
  result [expr { $misses == 0 && $spread <= 120.0 && $clock_offset <= 1.0 }] pins_south_center \
    [format "%d pins, %d off the south edge, within %.1f um of the center, clk_core %.2f um off" [llength $south] $misses $spread $clock_offset]

  # partition scan chains pass straight through the top
  set misses 0
  for { set chain 0 } { $chain < 32 } { incr chain } {
    set partition [$block findInst "u_stripe[expr { $chain / 8 }]"]
    set pin "scan_in\[[expr { $chain % 8 }]\]"
    set hit 0
    foreach load [reached_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]] {
      if { ![is_port $load] && [$load getInst] == $partition && [[$load getMTerm] getName] == $pin } {
        set hit 1
      }
    }
    set out_pin "scan_out\[[expr { $chain % 8 }]\]"
    set out_hit 0
    foreach load [reached_loads [[$partition findITerm $out_pin] getNet]] {
      if { [is_port $load] && [$load getName] == "scan_out\[$chain\]" } {
        set out_hit 1
      }
    }
    if { !$hit || !$out_hit } {
      incr misses
    }
  }
  result [expr { $misses == 0 }] scan_partitions "$misses of chains 0 to 31 not joined to their partition"
}

puts "$design: $passed passed, $failed failed"
if { $failed > 0 } {
  exit 1
}
