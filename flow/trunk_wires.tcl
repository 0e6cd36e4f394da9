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


# the single-width segments of a trunk net beyond the taper, as {layer xmin ymin xmax ymax}
proc narrow_segments {net} {
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  set segments {}
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia] || [$iterator isPatch]} {
      continue
    }
    set width [expr {min([$shape getDX], [$shape getDY])}]
    set length [expr {max([$shape getDX], [$shape getDY])}]
    if {$width < 2 * [[$shape getTechLayer] getWidth] && $length > $::trunk_taper * $::dbu} {
      lappend segments [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $segments
}

# signal and clock nets with wire on the same layer within halo database units of a segment
proc nets_beside {segments halo} {
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  set found {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set near 0
      foreach segment $segments {
        lassign $segment segment_layer x0 y0 x1 y1
        if {$layer eq $segment_layer && [$shape xMax] > $x0 - $halo && [$shape xMin] < $x1 + $halo &&
            [$shape yMax] > $y0 - $halo && [$shape yMin] < $y1 + $halo} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend found [$net getName]
        break
      }
    }
  }
  return [lsort -unique $found]
}
