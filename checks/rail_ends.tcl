# A rail is a run of abutting Metal1 follow-pin wires of one supply net at one height. It is fed
# where a via of its net with Metal1 at the bottom sits on its centre line, the stacks on the core
# ring included.

# every rail end as {distance net y side}, in database units, with the distance from the end to
# the nearest feed on its rail; both ends of a rail without a feed are Inf
proc rail_ends {block} {
  set ends {}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set pieces [dict create]
    set feeds [dict create]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          if {[[$via getBottomLayer] getName] eq "Metal1"} {
            dict lappend feeds $y [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
          }
        } elseif {[$sbox getWireShapeType] eq "FOLLOWPIN" && [[$sbox getTechLayer] getName] eq "Metal1"} {
          dict lappend pieces $y [list [$sbox xMin] [$sbox xMax]]
        }
      }
    }

    dict for {y spans} $pieces {
      set rails {}
      foreach piece [lsort -integer -index 0 $spans] {
        if {[llength $rails] && [lindex $piece 0] <= [lindex $rails end 1]} {
          lset rails end 1 [expr {max([lindex $rails end 1], [lindex $piece 1])}]
        } else {
          lappend rails $piece
        }
      }
      set xs {}
      if {[dict exists $feeds $y]} {
        set xs [lsort -integer [dict get $feeds $y]]
      }
      foreach rail $rails {
        lassign $rail x0 x1
        set fed {}
        foreach x $xs {
          if {$x >= $x0 && $x <= $x1} {
            lappend fed $x
          }
        }
        set west Inf
        set east Inf
        if {[llength $fed]} {
          set west [expr {[lindex $fed 0] - $x0}]
          set east [expr {$x1 - [lindex $fed end]}]
        }
        lappend ends [list $west [$net getName] $y west] [list $east [$net getName] $y east]
      }
    }
  }
  return $ends
}

# verdict and text: the farthest end and the count beyond half the mesh pitch
proc rail_end_summary {block} {
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$::mesh_pitch / 2}]
  set ends [rail_ends $block]
  if {![llength $ends]} {
    return [list 0 "no supply rails"]
  }
  set beyond 0
  foreach end $ends {
    if {[lindex $end 0] > $limit * $dbu} {
      incr beyond
    }
  }
  lassign [lindex [lsort -real -decreasing -index 0 $ends] 0] distance net y side
  if {$distance == Inf} {
    set farthest "a rail with no via stack"
  } else {
    set farthest [format "%.2f um from a via stack" [expr {double($distance) / $dbu}]]
  }
  return [list [expr {$beyond == 0}] [format "farthest rail end %s (%s at y %.2f, %s end), %d of %d ends beyond %.1f um" \
    $farthest $net [expr {double($y) / $dbu}] $side $beyond [llength $ends] $limit]]
}
