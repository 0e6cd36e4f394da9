# the Metal5 straps over the arrays drawn 0.1 um wide, half the layer's minimum width
set block [ord::get_db_block]
set width [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal5"} {
        lappend straps [list $swire $box]
      }
    }
  }
  foreach strap $straps {
    lassign $strap swire box
    set layer [$box getTechLayer]
    set shape [$box getWireShapeType]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {[$box getDX] >= [$box getDY]} {
      set middle [expr {($y0 + $y1) / 2}]
      set y0 [expr {$middle - $width / 2}]
      set y1 [expr {$y0 + $width}]
    } else {
      set middle [expr {($x0 + $x1) / 2}]
      set x0 [expr {$middle - $width / 2}]
      set x1 [expr {$x0 + $width}]
    }
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape
  }
  puts "$net_name: [llength $straps] Metal5 straps narrowed"
}
