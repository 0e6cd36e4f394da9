# clock nets with the trunk rule that have single-width wire longer than a pin's taper
proc narrow_trunks {} {
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  set found {}
  foreach net [$::block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne $::trunk_rule || [$net getWire] eq "NULL"} {
      continue
    }
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      if {[$shape isVia] || [$iterator isPatch]} {
        continue
      }
      set width [expr {min([$shape getDX], [$shape getDY])}]
      set length [expr {max([$shape getDX], [$shape getDY])}]
      if {$width < 2 * [[$shape getTechLayer] getWidth] && $length > $::trunk_taper * $::dbu} {
        lappend found [$net getName]
        break
      }
    }
  }
  return $found
}

