# SCAN FLOP SWAP
# Each flop is replaced by the scan flop of the same drive, before the power grid is built. Its
# scan input stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  if { [dict exists $scan_twin [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}

foreach inst $flops {
  set name [$inst getName]
  set master [[ord::get_db] findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $name]
  foreach { pin net } $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
}
utl::info FLW 521 "Swapped [llength $flops] flops for scan flops"

# Every flop must have a scan twin
foreach inst [$block getInsts] {
  if { [string match sg13g2_df* [[$inst getMaster] getName]] } {
    utl::error FLW 522 "Flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
