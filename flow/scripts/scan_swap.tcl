# Scan flops in place of the plain ones
#
# This runs right after the floorplan because the grid must not exist yet.
# A master swap in place is refused (the scan twin has two more pins), so
# each flop is rebuilt under its own name with its nets. Scan data inputs
# stay open until the chains are stitched after global placement.

set scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if { ![dict exists $scan_twin $plain] } {
    continue
  }
  set twin [$db findMaster [dict get $scan_twin $plain]]

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if { [dict exists $scan_twin [[$inst getMaster] getName]] } {
    incr left
  }
}
puts "Scan swap: $swapped flops replaced, $left plain flops left"
if { $left > 0 } {
  error "scan swap left $left plain flops"
}
