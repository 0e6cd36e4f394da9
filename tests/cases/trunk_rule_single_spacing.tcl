# a wire of another net at the minimum spacing beside the longest wide trunk wire
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set longest_length 0
foreach net $trunks {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia] || [$iterator isPatch]} {
      continue
    }
    set layer [$shape getTechLayer]
    set length [expr {max([$shape getDX], [$shape getDY])}]
    if {min([$shape getDX], [$shape getDY]) >= 2 * [$layer getWidth] && $length > $longest_length} {
      set longest_length $length
      set longest [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
lassign $longest layer xl yl xh yh
set width [$layer getWidth]
set offset [expr {[$layer getSpacing] + $width / 2}]

# the encoder extends each end by half the width, so the ends are drawn in by a whole width
set neighbour_net [odb::dbNet_create $block trunk_rule_neighbour]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $neighbour_net]
$encoder newPath $layer ROUTED
if {$xh - $xl > $yh - $yl} {
  $encoder addPoint [expr {$xl + $width}] [expr {$yh + $offset}]
  $encoder addPoint [expr {$xh - $width}] [expr {$yh + $offset}]
} else {
  $encoder addPoint [expr {$xh + $offset}] [expr {$yl + $width}]
  $encoder addPoint [expr {$xh + $offset}] [expr {$yh - $width}]
}
$encoder end
puts "neighbour at [expr {double([$layer getSpacing]) / $dbu}] um from a [expr {double($longest_length) / $dbu}] um wire on [$layer getName]"
