# expected: halos
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
    set below [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && [string match sg13g2_nand2_1 [[$inst getMaster] getName]]} {
    $inst setLocation [$below xMin] [expr {[$below yMin] - 10 * $dbu}]
    break
  }
}
