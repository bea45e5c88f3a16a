# The 125 MHz grade's macro placement: release 1.1's floorplan with the banks at the east edge (floorplan_125.py),
# and at the top the stream stage in a region over its pins.
source $::env(FLOORPLAN_DIR)/macros.tcl

if {[$block findInst u_bank0.u_macro] ne "NULL"} {
  # Registers whose names match the pattern and not the exception.
  proc registers_matching {pattern {except {}}} {
    set cells {}
    foreach cell [all_registers -cells] {
      set name [get_full_name $cell]
      if {[regexp $pattern $name] && ($except eq {} || ![regexp $except $name])} {
        lappend cells $cell
      }
    }
    foreach cell [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*"] {
      set name [get_full_name $cell]
      if {[regexp $pattern $name] && ($except eq {} || ![regexp $except $name])} {
        lappend cells $cell
      }
    }
    return $cells
  }

  # A region's group holds its registers and the logic that feeds them or its ports alone: a cell joins once
  # every load of its outputs is in the group or a port, until none is left to join. The router keeps cells of no
  # group out of a region.
  proc with_exclusive_fanin {block cells} {
    set member {}
    foreach cell $cells {
      dict set member [[sta::sta_to_db_inst $cell] getName] 1
    }
    set candidates {}
    foreach inst [$block getInsts] {
      if {[$inst isCore] && ![dict exists $member [$inst getName]] && [$inst getGroup] eq "NULL"} {
        lappend candidates $inst
      }
    }
    set added {}
    while 1 {
      set next {}
      foreach inst $candidates {
        set loads 0
        set outside 0
        foreach iterm [$inst getITerms] {
          if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
          }
          foreach load [[$iterm getNet] getITerms] {
            if {$load ne $iterm} {
              incr loads
              if {![dict exists $member [[$load getInst] getName]]} {
                incr outside
              }
            }
          }
          # Ports count as inside: the region stands over its pins.
        }
        if {$loads && !$outside} {
          dict set member [$inst getName] 1
          lappend added $inst
        } else {
          lappend next $inst
        }
      }
      if {[llength $next] == [llength $candidates]} {
        break
      }
      set candidates $next
    }
    return $added
  }

  # The stream's output stage sits over the stream pins, at the south-east corner below the lower bank's halo.
  set members [registers_matching {^u_datapath\.u_axis_out\.}]
  fence $block stream_region {6360.0 5.04 7081.44 94.5} $members
  set group [$block findGroup stream_region]
  foreach inst [with_exclusive_fanin $block $members] {
    $group addInst $inst
  }
  utl::info FLW 977 "stream_region: [llength [$group getInsts]] cells"
}
