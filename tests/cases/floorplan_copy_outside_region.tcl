# expected: regions
foreach inst [$block getInsts] {
  if {[string match *copy1_q* [$inst getName]]} {
    set region [[$inst getGroup] getRegion]
    regsub {copy1$} [$region getName] copy0 other
    set box [lindex [[$block findRegion $other] getBoundaries] 0]
    $inst setLocation [$box xMin] [$box yMin]
    break
  }
}
