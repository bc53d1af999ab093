# Antenna diodes at the partition pins
#
# The partition's abstract carries no antenna values, so a long top-level net
# into a partition pin, or from a partition output to a gate, can break the
# antenna rule unseen. A diode goes beside each partition input pin and beside
# each gate that a partition output drives; detailed placement then legalizes
# them with the rest.

set db [ord::get_db]
set block [ord::get_db_block]
set diode [$db findMaster sg13g2_antennanp]

proc ::add_diode { block diode net name x y } {
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set pins 0
set diodes 0
foreach partition [$block getInsts] {
  if { [[$partition getMaster] getName] != "d2d_stripe" } {
    continue
  }
  set outline [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [[$iterm getMTerm] getSigType] != "SIGNAL" } {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    set name "antenna_[$partition getName]_[incr pins]"
    if { [$iterm isInputSignal] } {
      # above a north pin, below a south pin
      if { [$pin yMax] >= [$outline yMax] } {
        set y [$outline yMax]
      } else {
        set y [expr { [$outline yMin] - [$diode getHeight] }]
      }
      add_diode $block $diode $net $name $x $y
      incr diodes
    } else {
      foreach load [$net getITerms] {
        if { [$load isInputSignal] && [$load getInst] != $partition } {
          lassign [[$load getInst] getLocation] load_x load_y
          add_diode $block $diode $net "${name}_[[$load getInst] getId]" $load_x $load_y
          incr diodes
        }
      }
    }
  }
}
global_connect
puts "Partition antenna diodes: $diodes on $pins partition pins"
