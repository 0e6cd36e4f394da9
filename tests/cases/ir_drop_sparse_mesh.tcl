# the core grid keeps one TopMetal1 and one TopMetal2 strap in four, and loses the vias of the
# straps it leaves out
set block [ord::get_db_block]
set core [$block getCoreArea]

# a strap of the core grid lies inside the core across its length, while the ring lies outside
proc is_strap {box layer} {
  global core
  if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
    return 0
  }
  if {[$box getDX] >= [$box getDY]} {
    return [expr {[$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  }
  return [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]}]
}

proc via_layers {box} {
  set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]}]
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set doomed {}
  set counts {}
  foreach layer {TopMetal1 TopMetal2} {
    set straps {}
    set vias {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[is_strap $box $layer]} {
          lappend straps $box
        } elseif {[$box isVia] && $layer in [via_layers $box]} {
          lappend vias $box
        }
      }
    }
    set ordered [lsort -command {apply {{a b} {expr {[$a xMin] + [$a yMin] - [$b xMin] - [$b yMin]}}}} $straps]
    set removed 0
    for {set index 0} {$index < [llength $ordered]} {incr index} {
      if {$index % 4 == 0} {
        continue
      }
      set strap [lindex $ordered $index]
      lappend doomed $strap
      incr removed
      foreach via $vias {
        if {[overlaps $via $strap]} {
          lappend doomed $via
        }
      }
    }
    lappend counts "$removed of [llength $ordered] $layer straps"
  }
  foreach box [lsort -unique $doomed] {
    odb::dbSBox_destroy $box
  }
  puts "$net_name: [join $counts {, }] left out"
}
