# expected: rail_ends
# takes away the via stack nearest the west end of the lowest VDD rail
set net [$block findNet VDD]
set rail_y ""
foreach swire [$net getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia] && [$sbox getWireShapeType] eq "FOLLOWPIN"
      && ($rail_y eq "" || [$sbox yMin] < [lindex $rail_y 0])} {
      set rail_y [list [$sbox yMin] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
    }
  }
}
set y [lindex $rail_y 1]
set west ""
foreach swire [$net getSWires] {
  foreach sbox [$swire getWires] {
    set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
    if {[$sbox isVia] && ([$sbox yMin] + [$sbox yMax]) / 2 == $y && ($west eq "" || $x < $west)} {
      set west $x
    }
  }
}
set stack {}
foreach swire [$net getSWires] {
  foreach sbox [$swire getWires] {
    if {[$sbox isVia] && ([$sbox xMin] + [$sbox xMax]) / 2 == $west && ([$sbox yMin] + [$sbox yMax]) / 2 == $y} {
      lappend stack $sbox
    }
  }
}
foreach sbox $stack {
  odb::dbSBox_destroy $sbox
}
