set block [ord::get_db_block]
set db [ord::get_db]

# SCAN TWINS
set twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL" || [$block findBTerm scan_en] eq "NULL"} {
  utl::error FLW 901 "scan swap: no scan_en port"
}

# The TAP holds the test mode during shift, so its registers stay plain.
set unscanned {}
if {[llength [get_clocks -quiet tck]]} {
  foreach cell [all_registers -clock tck] {
    dict set unscanned [[sta::sta_to_db_inst $cell] getName] 1
  }
}

# SWAP
# The kit's flops and scan flops differ in their pins, so each flop is rebuilt under its own name and
# wired as before. SCD is looped to Q until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master] || [dict exists $unscanned [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan setLocation {*}$location
    $scan setOrient $orientation
    $scan setPlacementStatus $status
  }

  set q [$scan findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_scan_q"]
    $q connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  [$scan findITerm SCD] connect [$q getNet]
  incr swapped
}

utl::info FLW 902 "scan swap: $swapped flops replaced by scan flops, [dict size $unscanned] left plain"
