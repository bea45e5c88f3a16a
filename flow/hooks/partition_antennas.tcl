# PARTITION ANTENNAS
# The partition's abstract carries no antenna values, so the router cannot see the gates behind its inputs, nor
# the gates that its outputs drive over long top-level wires. A diode goes beside each partition input pin and
# beside each gate input that a partition output drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc add_diode {block master net x y name} {
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(PARTITION_CELLS) [[$inst getMaster] getName]] < 0} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      # Just outside the pin's edge of the partition.
      set pin [$iterm getBBox]
      set x [$pin xMin]
      if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
        set y [expr {[$box yMin] - 4000}]
      } else {
        set y [expr {[$box yMax] + 1000}]
      }
      add_diode $block $diode_master $net $x $y "antenna_${diodes}_[$inst getName]"
      incr diodes
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {![$load isInputSignal] || [[$gate getMaster] getType] ne "CORE"} {
          continue
        }
        lassign [$gate getLocation] x y
        add_diode $block $diode_master $net $x $y "antenna_${diodes}_[$gate getName]"
        incr diodes
      }
    }
  }
}

if {$diodes} {
  global_connect
  detailed_placement
  utl::info FLW 951 "$diodes antenna diodes beside the partitions' pins and the gates that they drive"
}
