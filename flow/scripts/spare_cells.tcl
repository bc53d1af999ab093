# Spare-cell clusters on a routed block, for later metal-only fixes
#
# Sourced with the routed block loaded and its fillers removed. The new tie
# nets have no wires: the caller routes them (incremental global route, then
# detailed route) and fills. ::spare_report (or SPARE_REPORT) names the report.

namespace eval ::spare {
  variable report_path [expr { [info exists ::spare_report] ? $::spare_report : $::env(SPARE_REPORT) }]
  variable pitch_um [expr { [info exists ::spare_pitch] ? $::spare_pitch : 135.0 }]
  variable reach_um [expr { [info exists ::spare_reach] ? $::spare_reach : 150.0 }]
  variable share_target [expr { [info exists ::spare_share] ? $::spare_share : 1.5 }]
  variable share_limit 2.0
  variable tie_fanout 8

  # The planned reach leaves room for the spread of a cluster's cells
  # about its spot, 10 um unless ::spare_spread says otherwise.
  variable spread_um [expr { [info exists ::spare_spread] ? $::spare_spread : 10.0 }]
  variable plan_um [expr { $reach_um - $spread_um }]
  variable started [clock milliseconds]

  variable db [ord::get_db]
  variable block [ord::get_db_block]
  variable dbu [$block getDbUnitsPerMicron]

  # Mix in order of use
  # A cluster takes a head of this list as the area allows. The second
  # register comes last, since gaps that take one are rare in the
  # partition's logic and a second one landed up to 150 um from its cluster.
  variable kinds {
    dff   sg13g2_sdfrbpq_1
    nand  sg13g2_nand2_1
    nor   sg13g2_nor2_1
    inv   sg13g2_inv_1
    aoi   sg13g2_a21oi_1
    oai   sg13g2_o21ai_1
    mux   sg13g2_mux2_1
    buf   sg13g2_buf_2
  }
  variable order [concat $kinds [lrange $kinds 2 end] [lrange $kinds 0 1]]
}

# Manhattan distance in um
proc ::spare::distance { x1 y1 x2 y2 } {
  return [expr { abs($x1 - $x2) + abs($y1 - $y2) }]
}

proc ::spare::area_um2 { master } {
  variable dbu
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# Cells of a mix with their ties: a list of {kind master} and the tie count
proc ::spare::mix { length } {
  variable order
  variable db
  variable tie_fanout
  set cells {}
  set resets 0
  set inputs 0
  foreach {kind name} [lrange $order 0 [expr { 2 * $length - 1 }]] {
    set master [$db findMaster $name]
    if { $master == "NULL" } {
      error "spare cells: no master $name"
    }
    lappend cells [list $kind $master]
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] == "INPUT" } {
        incr inputs
        incr resets [expr { [$mterm getName] == "RESET_B" }]
      }
    }
  }
  set ties [expr { ($inputs + $tie_fanout - 1) / $tie_fanout }]
  if { $resets && $ties < 2 } {
    set ties 2
  }
  return [list $cells $ties]
}

proc ::spare::mix_area { length } {
  variable db
  lassign [mix $length] cells ties
  set area [expr { $ties * [area_um2 [$db findMaster sg13g2_tielo]] }]
  foreach cell $cells {
    set area [expr { $area + [area_um2 [lindex $cell 1]] }]
  }
  return $area
}

namespace eval ::spare {
  if { [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] spare_*]] } {
    error "spare cells: the block holds spare cells already"
  }

  # Standard cells of the level
  # Fill and decap cells do not count. Antenna diodes count, since a fix
  # near one can need a spare too.
  variable cell_x {}
  variable cell_y {}
  variable cell_names {}
  variable cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
      continue
    }
    set box [$inst getBBox]
    lappend cell_x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    lappend cell_y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    lappend cell_names [$inst getName]
    set cell_area [expr { $cell_area + [area_um2 $master] }]
  }

  # cells by 50 um bin
  variable bin_um 50.0
  array unset cell_bins
  for { set i 0 } { $i < [llength $cell_x] } { incr i } {
    set key "[expr { int([lindex $cell_x $i] / $bin_um) }],[expr { int([lindex $cell_y $i] / $bin_um) }]"
    lappend cell_bins($key) $i
  }
}

# Indices of the cells within radius of a point
proc ::spare::cells_near { x y radius } {
  variable bin_um
  variable cell_bins
  variable cell_x
  variable cell_y
  set found {}
  set span [expr { int(ceil($radius / $bin_um)) }]
  set bx [expr { int($x / $bin_um) }]
  set by [expr { int($y / $bin_um) }]
  for { set i [expr { $bx - $span }] } { $i <= $bx + $span } { incr i } {
    for { set j [expr { $by - $span }] } { $j <= $by + $span } { incr j } {
      if { ![info exists cell_bins($i,$j)] } {
        continue
      }
      foreach index $cell_bins($i,$j) {
        if { [distance $x $y [lindex $cell_x $index] [lindex $cell_y $index]] <= $radius } {
          lappend found $index
        }
      }
    }
  }
  return $found
}

# Free row space
# Gaps between the placed cells of each row, less hard blockages and
# macros, kept as intervals and summed in 10 um bins. Soft blockages keep
# the grid's clusters out of macro halos and channels, but the logic at an
# SRAM's pins sits inside them, so a cluster added for such a cell may go
# there too.
namespace eval ::spare {
  variable row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  variable site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  variable free_bin [expr { 10 * $dbu }]
  variable wide [[$db findMaster [lindex $kinds 1]] getWidth]
  array unset free
  array unset reserved
  array unset gap_bins
  array unset gaps
  array unset row_orient
  array unset taken
  variable gap_count 0

  variable soft_boxes {}
  set hard {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { [$blockage isSoft] } {
      lappend soft_boxes [lmap corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr { double($corner) / $dbu }
      }]
    } else {
      lappend hard $box
    }
  }
  foreach inst [$block getInsts] {
    if { [$inst isPlaced] } {
      lappend hard [$inst getBBox]
    }
  }
  foreach box $hard {
    for { set row [expr { [$box yMin] / $row_height }] } { $row * $row_height < [$box yMax] } { incr row } {
      if { ($row + 1) * $row_height > [$box yMin] } {
        lappend taken($row) [list [$box xMin] [$box xMax]]
      }
    }
  }

  proc add_gap { row x1 x2 } {
    variable gaps
    variable gap_bins
    variable gap_count
    variable free_bin
    set id [incr gap_count]
    set gaps($id) [list $row $x1 $x2]
    for { set bin [expr { $x1 / $free_bin }] } { $bin * $free_bin < $x2 } { incr bin } {
      lappend gap_bins($row,$bin) $id
    }
  }

  foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr { [$box yMin] / $row_height }]
    set row_orient($index) [$row getOrient]
    set x [$box xMin]
    set intervals [expr { [info exists taken($index)] ? $taken($index) : {} }]
    lappend intervals [list [$box xMax] [$box xMax]]
    foreach interval [lsort -integer -index 0 $intervals] {
      lassign $interval x1 x2
      set x1 [expr { min($x1, [$box xMax]) }]
      if { $x1 > $x } {
        add_gap $index $x $x1
        for { set bin [expr { $x / $free_bin }] } { $bin * $free_bin < $x1 } { incr bin } {
          set length [expr { min($x1, ($bin + 1) * $free_bin) - max($x, $bin * $free_bin) }]
          set free($index,$bin) [expr { ([info exists free($index,$bin)] ? $free($index,$bin) : 0) + $length }]
        }
      }
      set x [expr { max($x, $x2) }]
    }
  }
  array unset taken
}

# A cell into the free gap nearest a point, the gap split around it, and
# a register into none that other clusters hold: the cell's center in um
proc ::spare::fit { inst x y } {
  variable gaps
  variable gap_bins
  variable row_height
  variable site_width
  variable free_bin
  variable row_orient
  variable reserved
  variable wide
  variable dbu
  set width [[$inst getMaster] getWidth]
  regexp {^(spare_\d+_\d+)_} [$inst getName] -> cluster
  set px [expr { int($x * $dbu) }]
  set py [expr { int($y * $dbu) }]
  set center_row [expr { $py / $row_height }]
  set center_bin [expr { $px / $free_bin }]
  set best {}
  foreach reach {20 40 80 160 320} {
    set rows [expr { int($reach * $dbu / $row_height) + 1 }]
    set bins [expr { int($reach * $dbu / $free_bin) + 1 }]
    for { set row [expr { $center_row - $rows }] } { $row <= $center_row + $rows } { incr row } {
      set dy [expr { abs(($row + 0.5) * $row_height - $py) }]
      for { set bin [expr { $center_bin - $bins }] } { $bin <= $center_bin + $bins } { incr bin } {
        if { ![info exists gap_bins($row,$bin)] } {
          continue
        }
        foreach id $gap_bins($row,$bin) {
          if { ![info exists gaps($id)] } {
            continue
          }
          lassign $gaps($id) gap_row x1 x2
          if { $x2 - $x1 < $width } {
            continue
          }
          if { $width >= $wide && [info exists reserved($id)] && $cluster ni $reserved($id)
               && ($x2 - $x1) / $wide <= [llength $reserved($id)] } {
            continue
          }
          set left [expr { min(max($px - $width / 2, $x1), $x2 - $width) }]
          set left [expr { $x1 + (($left - $x1) / $site_width) * $site_width }]
          set d [expr { abs($left + $width / 2 - $px) + $dy }]
          if { $best == {} || $d < [lindex $best 0] } {
            set best [list $d $id $row $left]
          }
        }
      }
    }
    if { $best != {} && [lindex $best 0] <= $reach * $dbu } {
      break
    }
  }
  if { $best == {} } {
    error "spare cells: no gap for [$inst getName] within 320 um"
  }
  lassign $best d id row left
  lassign $gaps($id) gap_row x1 x2
  unset gaps($id)
  if { $left - $x1 > 0 } {
    add_gap $row $x1 $left
  }
  if { $x2 - $left - $width > 0 } {
    add_gap $row [expr { $left + $width }] $x2
  }
  $inst setOrient $row_orient($row)
  $inst setLocation $left [expr { $row * $row_height }]
  $inst setPlacementStatus PLACED
  return [list [expr { ($left + $width / 2.0) / $dbu }] [expr { ($row + 0.5) * $row_height / $dbu }]]
}

# Free length in a window of rows and bins around one bin
proc ::spare::window_free { row bin rows bins } {
  variable free
  set sum 0
  for { set r [expr { $row - $rows }] } { $r <= $row + $rows } { incr r } {
    for { set b [expr { $bin - $bins }] } { $b <= $bin + $bins } { incr b } {
      if { [info exists free($r,$b)] } {
        incr sum $free($r,$b)
      }
    }
  }
  return $sum
}

# Places for registers in the gaps of a window, one gap id for each,
# less those that planned clusters hold
proc ::spare::register_room { row bin rows bins } {
  variable gaps
  variable gap_bins
  variable reserved
  variable wide
  set seen [dict create]
  set room {}
  for { set r [expr { $row - $rows }] } { $r <= $row + $rows } { incr r } {
    for { set b [expr { $bin - $bins }] } { $b <= $bin + $bins } { incr b } {
      if { ![info exists gap_bins($r,$b)] } {
        continue
      }
      foreach id $gap_bins($r,$b) {
        if { [dict exists $seen $id] || ![info exists gaps($id)] } {
          continue
        }
        dict set seen $id 1
        lassign $gaps($id) gap_row x1 x2
        set places [expr { ($x2 - $x1) / $wide - ([info exists reserved($id)] ? [llength $reserved($id)] : 0) }]
        for { set n 0 } { $n < $places } { incr n } {
          lappend room $id
        }
      }
    }
  }
  return $room
}

# Nearest spot to a point with room for a cluster of the given width,
# searched within radius: {x y} in um, or {} when none
proc ::spare::nearest_room { x y width registers radius { soft 0 } } {
  variable free
  variable soft_boxes
  variable dbu
  variable free_bin
  variable row_height
  # The window holds eight times the cluster's width of row, and a spot
  # serves when a fifth more than the width is free in it and its gaps can
  # take the cluster's registers. Gaps that wide are rare in the
  # partition's logic (about 400 in all), and without them the registers
  # landed up to 130 um from the rest of their cluster.
  set rows 3
  set window_rows [expr { 2 * $rows + 1 }]
  set bins [expr { max(1, int(ceil((8.0 * $width / $window_rows / $free_bin - 1) / 2.0))) }]
  set need [expr { 1.2 * $width }]

  set bin_um [expr { double($free_bin) / $dbu }]
  set row_um [expr { double($row_height) / $dbu }]
  set candidates {}
  set span_bins [expr { int(ceil($radius / $bin_um)) }]
  set span_rows [expr { int(ceil($radius / $row_um)) }]
  set center_bin [expr { int($x / $bin_um) }]
  set center_row [expr { int($y / $row_um) }]
  for { set row [expr { $center_row - $span_rows }] } { $row <= $center_row + $span_rows } { incr row } {
    for { set bin [expr { $center_bin - $span_bins }] } { $bin <= $center_bin + $span_bins } { incr bin } {
      set spot_x [expr { ($bin + 0.5) * $bin_um }]
      set spot_y [expr { ($row + 0.5) * $row_um }]
      set d [distance $x $y $spot_x $spot_y]
      if { $d > $radius || ![info exists free($row,$bin)] } {
        continue
      }
      set inside 0
      if { !$soft } {
        foreach box $soft_boxes {
          lassign $box x1 y1 x2 y2
          if { $spot_x > $x1 && $spot_x < $x2 && $spot_y > $y1 && $spot_y < $y2 } {
            set inside 1
            break
          }
        }
      }
      if { !$inside } {
        lappend candidates [list $d $row $bin $spot_x $spot_y]
      }
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate d row bin spot_x spot_y
    if { [window_free $row $bin $rows $bins] >= $need
         && [llength [register_room $row $bin $rows $bins]] >= $registers } {
      return [list $spot_x $spot_y $row $bin $rows $bins]
    }
  }
  return {}
}

# Room taken by a planned cluster, spread over its window
proc ::spare::book { spot width registers name } {
  variable free
  variable reserved
  lassign $spot x y row bin rows bins
  foreach id [lrange [register_room $row $bin $rows $bins] 0 [expr { $registers - 1 }]] {
    lappend reserved($id) $name
  }
  set left $width
  for { set r [expr { $row - $rows }] } { $r <= $row + $rows } { incr r } {
    for { set b [expr { $bin - $bins }] } { $b <= $bin + $bins } { incr b } {
      if { [info exists free($r,$b)] && $left > 0 } {
        set used [expr { min($left, $free($r,$b)) }]
        set free($r,$b) [expr { $free($r,$b) - $used }]
        set left [expr { $left - $used }]
      }
    }
  }
}

# Grid
# Points lie on a checkerboard: rows one pitch apart, points two pitches
# apart in a row, every other row shifted by a pitch. Each cell then lies
# within one pitch of a point in Manhattan distance, with half the points of
# a square grid. A point is moved to the nearest free row space within a
# pitch that lies outside macros and blockages, and skipped where there is
# none.
namespace eval ::spare {
  set core [$block getCoreArea]
  variable origin_x [expr { double([$core xMin]) / $dbu }]
  variable origin_y [expr { double([$core yMin]) / $dbu }]
  set core_x2 [expr { double([$core xMax]) / $dbu }]
  set core_y2 [expr { double([$core yMax]) / $dbu }]
  set columns [expr { int(ceil(($core_x2 - $origin_x) / $pitch_um)) }]
  set grid_rows [expr { int(ceil(($core_y2 - $origin_y) / $pitch_um)) }]

  # Room is planned for one unit of the list with its ties, since the mix
  # is chosen only once the clusters are counted. Larger mixes spread a
  # little wider.
  lassign [mix [expr { [llength $kinds] / 2 }]] unit_cells unit_ties
  set plan_width [expr { $unit_ties * [[$db findMaster sg13g2_tielo] getWidth] }]
  foreach cell $unit_cells {
    incr plan_width [[lindex $cell 1] getWidth]
  }

  # clusters: name -> {x y moved_um spot}
  variable clusters [dict create]
  variable grid_points 0
  variable skipped 0
  for { set j 0 } { $j <= $grid_rows } { incr j } {
    for { set i [expr { $j % 2 }] } { $i <= $columns } { incr i 2 } {
      incr grid_points
      set x [expr { min($core_x2, $origin_x + $i * $pitch_um) }]
      set y [expr { min($core_y2, $origin_y + $j * $pitch_um) }]
      set spot [nearest_room $x $y $plan_width 2 $pitch_um]
      if { $spot == {} } {
        incr skipped
        continue
      }
      book $spot $plan_width 2 spare_${i}_$j
      dict set clusters spare_${i}_$j [list [lindex $spot 0] [lindex $spot 1] \
        [distance $x $y [lindex $spot 0] [lindex $spot 1]] $spot]
    }
  }
}

# Coverage counts
proc ::spare::count_cover { centers radius } {
  variable cell_x
  set cover [lrepeat [llength $cell_x] 0]
  set members [dict create]
  dict for {name center} $centers {
    set near [cells_near {*}[lrange $center 0 1] $radius]
    dict set members $name $near
    foreach index $near {
      lset cover $index [expr { [lindex $cover $index] + 1 }]
    }
  }
  return [list $cover $members]
}

# A cluster for a cell that none reaches, named by the nearest free grid
# index. With the coverage counts given, spots around the cell are tried
# too and the one that reaches most cells still out of reach is taken.
proc ::spare::add_for_cell { index width registers { cover {} } } {
  variable clusters
  variable cell_x
  variable cell_y
  variable cell_names
  variable plan_um
  variable pitch_um
  variable origin_x
  variable origin_y
  set x [lindex $cell_x $index]
  set y [lindex $cell_y $index]
  set offsets [expr { $cover == {} ? {{0 0}} : {{0 0} {-80 0} {80 0} {0 -80} {0 80} {-50 -50} {-50 50} {50 -50} {50 50}} }]
  set radius [expr { $cover == {} ? $plan_um : 40.0 }]
  set best {}
  for { set free_registers $registers } { $best == {} && $free_registers >= 0 } { incr free_registers -1 } {
    foreach offset $offsets {
      lassign $offset dx dy
      set spot [nearest_room [expr { $x + $dx }] [expr { $y + $dy }] $width $free_registers $radius 1]
      if { $spot == {} || [distance $x $y {*}[lrange $spot 0 1]] > $plan_um - 5.0 } {
        continue
      }
      set gain 0
      if { $cover != {} } {
        foreach near [cells_near {*}[lrange $spot 0 1] $plan_um] {
          incr gain [expr { [lindex $cover $near] == 0 }]
        }
      }
      if { $best == {} || $gain > [lindex $best 0] } {
        set best [list $gain $spot]
      }
    }
  }
  if { $best == {} } {
    error "spare cells: no room for a cluster within $plan_um um of [lindex $cell_names $index] ($x, $y)"
  }
  set spot [lindex $best 1]
  set i0 [expr { int(round(([lindex $spot 0] - $origin_x) / $pitch_um)) }]
  set j0 [expr { int(round(([lindex $spot 1] - $origin_y) / $pitch_um)) }]
  for { set ring 0 } { 1 } { incr ring } {
    for { set i [expr { $i0 - $ring }] } { $i <= $i0 + $ring } { incr i } {
      for { set j [expr { $j0 - $ring }] } { $j <= $j0 + $ring } { incr j } {
        if { $i >= 0 && $j >= 0 && ![dict exists $clusters spare_${i}_$j] } {
          set name spare_${i}_$j
          dict set clusters $name [list {*}[lrange $spot 0 1] 0.0 $spot]
          return $name
        }
      }
    }
  }
}

# Fill-in and pruning
# A cell that no point reaches gets a cluster of its own. Then a cluster
# whose cells all lie within reach of others goes, the most moved first.
namespace eval ::spare {
  lassign [count_cover $clusters $plan_um] cover members
  variable filled 0
  for { set index 0 } { $index < [llength $cover] } { incr index } {
    if { [lindex $cover $index] > 0 } {
      continue
    }
    set name [add_for_cell $index $plan_width 2 $cover]
    book [lindex [dict get $clusters $name] 3] $plan_width 2 $name
    foreach near [cells_near {*}[lrange [dict get $clusters $name] 0 1] $plan_um] {
      lset cover $near [expr { [lindex $cover $near] + 1 }]
    }
    incr filled
  }

  lassign [count_cover $clusters $plan_um] cover members
  variable pruned 0
  foreach name [lsort -command { apply { { a b } {
      set da [lindex [dict get $::spare::clusters $a] 2]
      set db [lindex [dict get $::spare::clusters $b] 2]
      expr { $da < $db ? 1 : ($da > $db ? -1 : [string compare $a $b]) }
    } } } [dict keys $clusters]] {
    set needed 0
    foreach index [dict get $members $name] {
      if { [lindex $cover $index] < 2 } {
        set needed 1
        break
      }
    }
    if { !$needed } {
      foreach index [dict get $members $name] {
        lset cover $index [expr { [lindex $cover $index] - 1 }]
      }
      dict unset clusters $name
      incr pruned
    }
  }
}

# Mix by the area share
# Of the mixes with at least the first six kinds whose share lies within 1%
# and the limit, the one nearest the target is taken. Where coverage needs
# more clusters than that allows, the mix shrinks down to four kinds.
namespace eval ::spare {
  variable count [dict size $clusters]
  variable mix_length 0
  set best {}
  for { set length 6 } { $length <= [llength $order] / 2 } { incr length } {
    set share [expr { 100.0 * $count * [mix_area $length] / $cell_area }]
    if { $share >= 1.0 && $share <= $share_limit
         && ($best == {} || abs($share - $share_target) < abs([lindex $best 1] - $share_target)) } {
      set best [list $length $share]
    }
  }
  if { $best != {} } {
    set mix_length [lindex $best 0]
  } else {
    for { set length 6 } { $length >= 4 } { incr length -1 } {
      if { 100.0 * $count * [mix_area $length] / $cell_area <= $share_limit } {
        set mix_length $length
        break
      }
    }
  }
  if { !$mix_length } {
    error "spare cells: $count clusters of the smallest mix take over $share_limit% of $cell_area um2"
  }
  lassign [mix $mix_length] mix_cells mix_ties
}

# Cells and tie nets
# Every input is tied: RESET_B high so that the register is out of reset,
# CLK, D, SCD and SCE low. Gate inputs fill the ties' spare fanout, high or
# low alike, so that no tie drives more than the fanout limit.
proc ::spare::make_cluster { name } {
  variable block
  variable db
  variable clusters
  variable dbu
  variable mix_cells
  variable mix_ties
  variable tie_fanout
  lassign [dict get $clusters $name] x y
  set insts {}
  set numbers [dict create]
  foreach cell $mix_cells {
    lassign $cell kind master
    set n [expr { [dict exists $numbers $kind] ? [dict get $numbers $kind] : 0 }]
    dict set numbers $kind [expr { $n + 1 }]
    set inst [odb::dbInst_create $block $master ${name}_$kind$n]
    lappend insts $inst
  }

  set high_count [expr { [llength [lsearch -all -index 0 $mix_cells dff]] > 0 }]
  set ties {}
  for { set n 0 } { $n < $mix_ties } { incr n } {
    set level [expr { $n < $high_count ? "hi" : "lo" }]
    set number [expr { $level == "hi" ? $n : $n - $high_count }]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tie$level] ${name}_tie$level$number]
    set net [odb::dbNet_create $block ${name}_$level$number]
    [$tie findITerm [expr { $level == "hi" ? "L_HI" : "L_LO" }]] connect $net
    lappend ties [list $level $net 0]
    lappend insts $tie
  }

  # reset and register pins first, then the gates into what is left
  set pins {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getIoType] == "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK} } {
        set pin [$mterm getName]
        set rank [expr { $pin == "RESET_B" ? 0 : ($pin in {CLK D SCD SCE} ? 1 : 2) }]
        lappend pins [list $rank $pin $iterm]
      }
    }
  }
  foreach entry [lsort -integer -index 0 $pins] {
    lassign $entry rank pin iterm
    set wanted [expr { $rank == 0 ? "hi" : ($rank == 1 ? "lo" : "") }]
    set chosen -1
    for { set t 0 } { $t < [llength $ties] } { incr t } {
      lassign [lindex $ties $t] level net loads
      if { $loads < $tie_fanout && ($wanted == "" || $wanted == $level) } {
        set chosen $t
        break
      }
    }
    if { $chosen < 0 } {
      error "spare cells: no tie left for $pin of [[$iterm getInst] getName]"
    }
    lassign [lindex $ties $chosen] level net loads
    $iterm connect $net
    lset ties $chosen [list $level $net [expr { $loads + 1 }]]
  }

  # A cluster inside a placement region joins the region's group, since
  # the placer keeps every other cell out of it.
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if { [$box xMin] <= $x * $dbu && $x * $dbu <= [$box xMax] && [$box yMin] <= $y * $dbu && $y * $dbu <= [$box yMax] } {
        set group [lindex [$region getGroups] 0]
        foreach inst $insts {
          $group addInst $inst
        }
      }
    }
  }

  # Each cell goes into the free gap nearest the spot, widest cells first,
  # since gaps that take a register are rare in dense logic.
  foreach inst [lsort -command { apply { { a b } {
      expr { [[$b getMaster] getWidth] - [[$a getMaster] getWidth] }
    } } } $insts] {
    fit $inst $x $y
  }
  return $insts
}

# Legalization of the spares alone
# Every other instance is LOCKED while the placer runs and gets its own
# status back after, so that no routed cell moves. Where the placer still
# moves a spare more than 10 um from its gap, the spare goes into the next
# free gap near its cluster's spot, its first gap staying marked as taken,
# for up to five passes.
proc ::spare::legalize { } {
  variable block
  variable clusters
  variable dbu
  set held {}
  set spares {}
  foreach inst [$block getInsts] {
    if { [string match spare_* [$inst getName]] } {
      lappend spares $inst
    } elseif { [$inst isPlaced] } {
      lappend held $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  for { set pass 1 } { $pass <= 5 } { incr pass } {
    set before [lmap inst $spares { $inst getLocation }]
    detailed_placement
    set moved {}
    foreach inst $spares location $before {
      lassign $location x y
      lassign [$inst getLocation] new_x new_y
      if { abs($new_x - $x) + abs($new_y - $y) > 10 * $dbu } {
        lappend moved $inst
      }
    }
    if { ![llength $moved] || $pass == 5 } {
      break
    }
    foreach inst $moved {
      regexp {^(spare_\d+_\d+)_} [$inst getName] -> cluster
      fit $inst {*}[lrange [dict get $clusters $cluster] 0 1]
    }
  }
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
  return [llength $moved]
}

# Cluster centers after legalization, each the mean of its cells' centers
proc ::spare::centers { } {
  variable block
  variable dbu
  set sums [dict create]
  foreach inst [$block getInsts] {
    if { ![regexp {^(spare_\d+_\d+)_} [$inst getName] -> cluster] } {
      continue
    }
    set box [$inst getBBox]
    dict lappend sums $cluster [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
      [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  }
  set centers [dict create]
  dict for {cluster points} $sums {
    set sx 0.0
    set sy 0.0
    foreach {x y} $points {
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
    }
    set n [expr { [llength $points] / 2 }]
    dict set centers $cluster [list [expr { $sx / $n }] [expr { $sy / $n }]]
  }
  return $centers
}

# Nearest cluster of every cell: a list of {distance cell cluster}, farthest first
proc ::spare::farthest { centers } {
  variable cell_x
  variable cell_y
  variable cell_names
  set rows {}
  for { set index 0 } { $index < [llength $cell_x] } { incr index } {
    set x [lindex $cell_x $index]
    set y [lindex $cell_y $index]
    set best {}
    foreach {cluster center} $centers {
      lassign $center cx cy
      set d [expr { abs($x - $cx) + abs($y - $cy) }]
      if { $best == {} || $d < [lindex $best 0] } {
        set best [list $d [lindex $cell_names $index] $cluster]
      }
    }
    lappend rows $best
  }
  return [lsort -real -decreasing -index 0 $rows]
}

# Placement
namespace eval ::spare {
  dict for {name cluster} $clusters {
    make_cluster $name
  }
  legalize

  # A cell that the legalized clusters leave out of reach gets a cluster of
  # its own, legalized in a further round.
  variable rounds 1
  set centers [centers]
  set far [farthest $centers]
  while { [lindex $far 0 0] > $reach_um && $rounds < 3 } {
    set width 0
    foreach cell $mix_cells {
      incr width [[lindex $cell 1] getWidth]
    }
    foreach row $far {
      lassign $row d cell_name
      if { $d <= $reach_um } {
        break
      }
      set index [lsearch -exact $cell_names $cell_name]
      set covered 0
      foreach {cluster center} [centers] {
        if { [distance [lindex $cell_x $index] [lindex $cell_y $index] {*}$center] <= $plan_um } {
          set covered 1
        }
      }
      if { !$covered } {
        set name [add_for_cell $index $width [llength [lsearch -all -index 0 $mix_cells dff]]]
        make_cluster $name
        incr filled
      }
    }
    legalize
    incr rounds
    set centers [centers]
    set far [farthest $centers]
  }
  check_placement

  # supplies
  global_connect
  foreach inst [$block getInsts] {
    if { ![string match spare_* [$inst getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
        error "spare cells: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }

  # Resizing and buffer removal in later repair must leave spares alone,
  # so gates and ties are dont_touch, and a fix clears it on those it takes.
  # Registers stay free, because the tree builder stops on a dont_touch
  # register (ODB-0370).
  foreach inst [$block getInsts] {
    if { [string match spare_* [$inst getName]] && ![string match spare_*_dff* [$inst getName]] } {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if { [string match spare_* [$net getName]] } {
      $net setDoNotTouch 1
    }
  }
}

# Report
namespace eval ::spare {
  set kinds_count [dict create]
  set spare_area 0.0
  set spread 0.0
  set centers [centers]
  foreach inst [$block getInsts] {
    if { ![regexp {^(spare_\d+_\d+)_([a-z]+)\d+$} [$inst getName] -> cluster kind] } {
      continue
    }
    set master [$inst getMaster]
    dict incr kinds_count "$kind [$master getName]"
    set spare_area [expr { $spare_area + [area_um2 $master] }]
    set box [$inst getBBox]
    set spread [expr { max($spread, [distance {*}[dict get $centers $cluster] \
      [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]) }]
  }
  set share [expr { 100.0 * $spare_area / $cell_area }]
  lassign [lindex $far 0] worst worst_cell worst_cluster

  set out [open $report_path w]
  puts $out "Spare cells of [$block getName]"
  puts $out ""
  puts $out [format "%-44s %s" "grid" "checkerboard, rows $pitch_um um apart, points [expr { 2 * $pitch_um }] um apart in a row"]
  puts $out [format "%-44s %d" "grid points" $grid_points]
  puts $out [format "%-44s %d" "points without room within a pitch" $skipped]
  puts $out [format "%-44s %d" "points pruned (cells all reached by others)" $pruned]
  puts $out [format "%-44s %d" "clusters added for cells out of reach" $filled]
  puts $out [format "%-44s %d" "clusters" [dict size $centers]]
  puts $out [format "%-44s %s" "cells per cluster" [llength $mix_cells]+$mix_ties]
  puts $out [format "%-44s %d" "standard cells of the level" [llength $cell_x]]
  puts $out [format "%-44s %.1f um2" "their area (no fill, no spares)" $cell_area]
  puts $out [format "%-44s %.1f um2" "spare area (ties included)" $spare_area]
  puts $out [format "%-44s %.2f %% (target %.1f, limit %.1f)" "share" $share $share_target $share_limit]
  puts $out [format "%-44s %.1f um, %s to %s" "farthest cell from its nearest cluster" $worst $worst_cell $worst_cluster]
  puts $out [format "%-44s %.1f um (Manhattan, cell center to mean of the cluster's cell centers)" "reach" $reach_um]
  puts $out [format "%-44s %.1f um" "largest cell distance from its cluster center" $spread]
  puts $out [format "%-44s %d" "placement rounds" $rounds]
  puts $out [format "%-44s %.1f s" "run time" [expr { ([clock milliseconds] - $started) / 1000.0 }]]
  puts $out ""
  puts $out [format "%-8s %-18s %6s %10s" kind master cells "area um2"]
  foreach key [lsort [dict keys $kinds_count]] {
    lassign $key kind name
    set n [dict get $kinds_count $key]
    puts $out [format "%-8s %-18s %6d %10.1f" $kind $name $n [expr { $n * [area_um2 [$db findMaster $name]] }]]
  }
  close $out
  puts "Spare cells: [dict size $centers] clusters, [format %.2f $share]% of the cell area, farthest cell [format %.1f $worst] um"
  if { $worst > $reach_um } {
    error "spare cells: $worst_cell lies [format %.1f $worst] um from the nearest cluster"
  }
}
