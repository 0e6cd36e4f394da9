source [file join [file dirname [info script]] settings.tcl]

# The rows stop at the arrays' halo, and where a TopMetal1 strap of the rail's own net runs inside
# the halo, a few microns past the rail's end, pdngen finds no crossing and drops no via. Such a
# rail hangs up to 55 um from its last via, almost twice the half pitch of the others, and carries
# all the current of the cells along that stretch. This step runs each such rail on under the
# strap and copies the via stack of the rail's nearest crossing there. It moves no cell, so it
# can be applied to the routed database in an ECO, between the start and the end of incremental
# global routing and ahead of detailed routing, which lays again the signal nets that it frees.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set half_pitch [expr {round($mesh_pitch * $dbu / 2)}]
set reach [expr {round($macro_halo * $dbu)}]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

proc over_macro {x0 x1 y} {
  foreach box $::macro_boxes {
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] <= $y && [$box yMax] >= $y} {
      return 1
    }
  }
  return 0
}

# the strap of the list that lies beyond a rail's end on the given side, within reach, clear of
# the arrays
proc strap_beyond {straps end side y} {
  set found ""
  set best $::reach
  foreach strap $straps {
    lassign $strap x0 x1 y0 y1
    if {$y < $y0 || $y > $y1} {
      continue
    }
    set gap [expr {$side eq "east" ? $x0 - $end : $end - $x1}]
    if {$gap >= 0 && $gap < $best && ![over_macro $x0 $x1 $y]} {
      set best $gap
      set found $strap
    }
  }
  return $found
}

# A stack copied from a template of via and wire shapes, moved by shift in x and by rise in y above
# the rail. With a width, each via keeps only the cut columns that fit it, centred on the template's
# own centre, and a rise is bridged on Metal2 from the rail's Metal1 via.
proc lay_stack {swire template shift rise width} {
  set added {}
  set bottom ""
  foreach shape $template {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] via_x via_y
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
      set first [expr {[[$via getBottomLayer] getName] eq "Metal1"}]
      if {$width ne ""} {
        set via [narrow_via $via $width]
      }
      set y [expr {$first ? $via_y : $via_y + $rise}]
      lappend added [odb::dbSBox_create $swire $via [expr {$via_x + $shift}] $y [$shape getWireShapeType]]
      if {$first} {
        set bottom [lindex $added end]
      }
    } else {
      set x0 [expr {[$shape xMin] + $shift}]
      set x1 [expr {[$shape xMax] + $shift}]
      if {$width ne ""} {
        set middle [expr {($x0 + $x1) / 2}]
        set half [expr {min(($x1 - $x0) / 2, $width / 2) / 5 * 5}]
        set x0 [expr {$middle - $half}]
        set x1 [expr {$middle + $half}]
      }
      lappend added [odb::dbSBox_create $swire [$shape getTechLayer] $x0 [expr {[$shape yMin] + $rise}] $x1 \
        [expr {[$shape yMax] + $rise}] [$shape getWireShapeType]]
    }
  }
  if {$rise != 0 && $bottom ne ""} {
    set x0 [$bottom xMin]
    set x1 [$bottom xMax]
    set y [expr {([$bottom yMin] + [$bottom yMax]) / 2}]
    set half [expr {[[$::tech findLayer Metal2] getWidth]}]
    lappend added [odb::dbSBox_create $swire [$::tech findLayer Metal2] $x0 [expr {min($y, $y + $rise) - $half}] \
      $x1 [expr {max($y, $y + $rise) + $half}] STRIPE]
  }
  return $added
}

# a block via like the given one, with as many cut columns as fit the width
proc narrow_via {via width} {
  if {![$via hasParams]} {
    return $via
  }
  set params [$via getViaParams]
  set pitch [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
  set enclosure [expr {max([$params getXBottomEnclosure], [$params getXTopEnclosure])}]
  set columns [expr {max(1, min([$params getNumCutCols], ($width - 2 * $enclosure - [$params getXCutSize]) / $pitch + 1))}]
  set name [$via getName]_$columns
  set narrow [$::block findVia $name]
  if {$narrow eq "NULL"} {
    $params setNumCutCols $columns
    set narrow [odb::dbVia_create $::block $name]
    $narrow setViaParams $params
  }
  return $narrow
}

# wire shapes of the nets with a non-default rule, by layer
proc rule_shapes {} {
  set shapes [dict create]
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach net [$::block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          dict lappend shapes [$layer getName] $box
        }
      } else {
        dict lappend shapes [[$shape getTechLayer] getName] $box
      }
    }
  }
  return $shapes
}

# the widest stretch of x0 to x1 that the shapes leave free, each kept at the distance given
proc free_stretch {x0 x1 blocked} {
  set best {0 0}
  set start $x0
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span left right
    if {$left > $start && $left - $start > [lindex $best 1] - [lindex $best 0]} {
      set best [list $start [expr {min($left, $x1)}]]
    }
    set start [expr {max($start, $right)}]
  }
  if {$x1 > $start && $x1 - $start > [lindex $best 1] - [lindex $best 0]} {
    set best [list $start $x1]
  }
  return $best
}

# Stacks that a clock wire with the trunk rule crosses are laid again over the part of the strap
# that such wires leave free on every layer of the stack, at the rule's spacing, raised off the
# rail where a wire runs along it. The narrower stack keeps fewer cut columns.
proc fitted_stack {place} {
  lassign $place swire template last y x0 x1
  set clearance [expr {round(($::trunk_clearance) * $::dbu)}]
  set middle [expr {($x0 + $x1) / 2}]
  foreach rise $::stack_rises {
    set rise [expr {round($rise * $::dbu)}]
    set blocked {}
    set spans {}
    foreach shape $template {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        set first [expr {[[$via getBottomLayer] getName] eq "Metal1"}]
        set layers [list [$via getTopLayer]]
        if {!$first} {
          lappend layers [$via getBottomLayer]
        }
        set lift [expr {$first ? 0 : $rise}]
        if {$first && $rise != 0} {
          set bottom_y [list [expr {min([$shape yMin], [$shape yMin] + $rise)}] [expr {max([$shape yMax], [$shape yMax] + $rise)}]]
        } else {
          set bottom_y [list [expr {[$shape yMin] + $lift}] [expr {[$shape yMax] + $lift}]]
        }
        foreach layer $layers {
          lappend spans [list [$layer getName] {*}$bottom_y]
        }
      } else {
        lappend spans [list [[$shape getTechLayer] getName] [expr {[$shape yMin] + $rise}] [expr {[$shape yMax] + $rise}]]
      }
    }
    foreach span $spans {
      lassign $span layer low high
      if {![dict exists $::rule_boxes $layer]} {
        continue
      }
      foreach box [dict get $::rule_boxes $layer] {
        lassign $box bx0 by0 bx1 by1
        if {$by1 + $clearance > $low && $by0 - $clearance < $high && $bx1 + $clearance > $x0 && $bx0 - $clearance < $x1} {
          lappend blocked [list [expr {$bx0 - $clearance}] [expr {$bx1 + $clearance}]]
        }
      }
    }
    lassign [free_stretch $x0 $x1 $blocked] left right
    # centred on the 10 nm grid, so that every cut and enclosure lands on the drawing grid
    set centre [expr {($left + $right) / 20 * 10}]
    set width [expr {2 * min($centre - $left, $right - $centre)}]
    if {$width >= round($::stack_least_width * $::dbu)} {
      return [list [lay_stack $swire $template [expr {$centre - $last}] $rise $width] $rise $width]
    }
  }
  return ""
}

# the mesh's own TopMetal1 to TopMetal2 via
set strap_width [expr {round($mesh_width * $dbu)}]
set top_via ""
foreach via [$block getVias] {
  if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"
    && [[$via getBBox] getDX] == $strap_width && [[$via getBBox] getDY] == $strap_width} {
    set top_via $via
  }
}
if {$top_via eq ""} {
  error "grid patch: no TopMetal1 to TopMetal2 via of the mesh's width"
}
set halo_straps {}

set patch_boxes {}
set patch_shapes {}
set patch_places {}
set patch_pieces {}
set stacks 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  # rails, straps, and the shapes of each via stack by its centre
  set rails {}
  set straps {}
  set crossings {}
  set feeds [dict create]
  set stack_shapes [dict create]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set centre "[expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]"
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        if {[[$via getBottomLayer] getName] eq "Metal1"} {
          dict lappend feeds [lindex $centre 1] [lindex $centre 0]
        }
        dict lappend stack_shapes $centre $sbox
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if {$layer eq "Metal1" && [$sbox getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails $sbox
      } elseif {$layer eq "TopMetal1" && [$sbox getWireShapeType] eq "STRIPE" && [$sbox getDY] > [$sbox getDX]} {
        lappend straps [list [$sbox xMin] [$sbox xMax] [$sbox yMin] [$sbox yMax]]
      } elseif {$layer eq "TopMetal2" && [$sbox getWireShapeType] eq "STRIPE" && [$sbox getDX] > [$sbox getDY]} {
        lappend crossings [list [$sbox xMin] [$sbox xMax] [$sbox yMin] [$sbox yMax]]
      } elseif {$layer ne "TopMetal1"} {
        dict lappend stack_shapes $centre $sbox
      }
    }
  }

  # rail ends beyond half the pitch from their last via
  set hanging {}
  foreach rail $rails {
    set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
    if {![dict exists $feeds $y]} {
      continue
    }
    set fed {}
    foreach x [dict get $feeds $y] {
      if {$x >= [$rail xMin] - $reach && $x <= [$rail xMax] + $reach} {
        lappend fed $x
      }
    }
    set fed [lsort -integer -unique $fed]
    if {![llength $fed]} {
      continue
    }
    foreach side {west east} end [list [$rail xMin] [$rail xMax]] last [list [lindex $fed 0] [lindex $fed end]] {
      if {abs($end - $last) > $half_pitch} {
        lappend hanging [list $rail $y $side $end $last]
      }
    }
  }

  # Where the next strap of the net lies over the array, a short strap is added in the middle of the
  # halo for the rails that end side by side along that edge, and tied to the TopMetal2 straps of
  # the net that cross it.
  set swire [odb::dbSWire_create $net ROUTED]
  set groups [dict create]
  foreach item $hanging {
    lassign $item rail y side end
    if {[strap_beyond $straps $end $side $y] eq ""} {
      dict lappend groups "$side $end" [list [$rail yMin] [$rail yMax]]
    }
  }
  dict for {key spans} $groups {
    lassign $key side end
    set runs {}
    foreach span [lsort -integer -index 0 $spans] {
      if {[llength $runs] && [lindex $span 0] - [lindex $runs end end 1] <= $half_pitch} {
        lset runs end end+1 $span
      } else {
        lappend runs [list $span]
      }
    }
    foreach run $runs {
      set low [lindex $run 0 0]
      set high [lindex $run end 1]
      set middle [expr {$side eq "east" ? $end + $reach / 2 : $end - $reach / 2}]
      set x0 [expr {$middle - $strap_width / 2}]
      set x1 [expr {$x0 + $strap_width}]
      if {[over_macro $x0 $x1 $low] || [over_macro $x0 $x1 $high]} {
        continue
      }
      set ties {}
      foreach crossing $crossings {
        lassign $crossing cx0 cx1 cy0 cy1
        if {$cx0 <= $x0 && $cx1 >= $x1 && $cy0 >= $low && $cy1 <= $high} {
          lappend ties [expr {($cy0 + $cy1) / 2}]
        }
      }
      if {![llength $ties]} {
        continue
      }
      set strap [odb::dbSBox_create $swire [$tech findLayer TopMetal1] $x0 $low $x1 $high STRIPE]
      set tie_shapes [lmap tie $ties {odb::dbSBox_create $swire $top_via $middle $tie STRIPE}]
      lappend straps [list $x0 $x1 $low $high]
      lappend halo_straps [list $net_name $x0 $x1 $low $high [llength $ties]]
      lappend patch_boxes [list [expr {$x0 - 2 * $dbu}] [expr {$low - 2 * $dbu}] [expr {$x1 + 2 * $dbu}] [expr {$high + 2 * $dbu}]]
      lappend patch_shapes $tie_shapes
      lappend patch_places ""
      lappend patch_pieces $strap
    }
  }

  set metal1 [$tech findLayer Metal1]
  foreach item $hanging {
    lassign $item rail y side end last
    set strap [strap_beyond $straps $end $side $y]
    if {$strap eq ""} {
      continue
    }
    lassign $strap x0 x1
    set middle [expr {($x0 + $x1) / 2}]
    set shift [expr {$middle - $last}]

    # rail on to the strap's far edge, then the stack of the last crossing, moved under the strap
    if {$side eq "east"} {
      set box [list $end [$rail yMin] $x1 [$rail yMax]]
    } else {
      set box [list $x0 [$rail yMin] $end [$rail yMax]]
    }
    set piece [odb::dbSBox_create $swire $metal1 {*}$box FOLLOWPIN]
    set template [dict get $stack_shapes "$last $y"]
    set added [lay_stack $swire $template $shift 0 ""]
    lappend patch_boxes [list [expr {min([lindex $box 0], $x0) - 2 * $dbu}] [expr {$y - 2 * $dbu}] \
      [expr {max([lindex $box 2], $x1) + 2 * $dbu}] [expr {$y + 2 * $dbu}]]
    lappend patch_shapes $added
    lappend patch_places [list $swire $template $last $y $x0 $x1]
    lappend patch_pieces $piece
    incr stacks
  }
}
puts "grid patch: $stacks rail ends fed through a new via stack, [llength $halo_straps] straps added in the halos"

# Signal wires cross the halo on every layer of the stack, so the checker finds shorts and spacing
# faults around most new stacks. The nets that it names there lose their wires and are routed again
# by the ECO's detailed routing, around the new shapes. A fault with anything but a signal net
# (a pin, an obstruction, the other supply net) cannot be mended so and stops the step. Cut
# spacing among the cuts of one supply net is counted only because a signal via stands near, and
# clears with it.
# A stack in the way of a clock wire with the trunk rule is laid again where such wires leave the
# strap free, since a trunk that the router lays anew can come out with single-width wire (runs S8
# to E12). Where no such place is found, that rail end stays as it was.
set rerouted [dict create]
set fixed_faults {}
set kept_out 0
set fitted 0
set rule_boxes [rule_shapes]

proc faults_in {box} {
  drt::check_drc -box $box -output_file $::build_dir/grid_patch_drc.rpt -marker_name grid_patch
  set channel [open $::build_dir/grid_patch_drc.rpt]
  set text [read $channel]
  close $channel
  return [regexp -all -inline -line {^\s*srcs:(.*)$} $text]
}

proc crosses_trunk {faults} {
  foreach {line sources} $faults {
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name] && [$::block findNet $name] ne "NULL"
        && [[$::block findNet $name] getNonDefaultRule] ne "NULL"} {
        return 1
      }
    }
  }
  return 0
}

# the new straps last, when the stacks below them have been checked
set order {}
foreach place $patch_places {
  lappend order [expr {$place eq ""}]
}
set order [lsort -integer -indices $order]
foreach index $order {
  set box [lindex $patch_boxes $index]
  set added [lindex $patch_shapes $index]
  set place [lindex $patch_places $index]
  set piece [lindex $patch_pieces $index]
  lassign $box bx0 by0 bx1 by1
  set box [list $bx0 [expr {$by0 - $dbu}] $bx1 [expr {$by1 + $dbu}]]
  set faults [faults_in $box]
  if {[crosses_trunk $faults] && $place eq ""} {
    error "grid patch: a clock trunk crosses the new strap in [lmap value $box {expr {double($value) / $dbu}}]"
  }
  if {[crosses_trunk $faults]} {
    foreach shape $added {
      odb::dbSBox_destroy $shape
    }
    set fit [fitted_stack $place]
    if {$fit ne ""} {
      set added [lindex $fit 0]
      set faults [faults_in $box]
      if {[crosses_trunk $faults]} {
        foreach shape $added {
          odb::dbSBox_destroy $shape
        }
        set fit ""
      }
    }
    if {$fit eq ""} {
      odb::dbSBox_destroy $piece
      incr kept_out
      continue
    }
    incr fitted
    puts [format "grid patch: stack at (%.2f, %.2f) fitted beside a clock trunk, %.2f um wide, raised %.2f um" \
      [expr {double([lindex $place 4] + [lindex $place 5]) / 2 / $dbu}] [expr {double([lindex $place 3]) / $dbu}] \
      [expr {double([lindex $fit 2]) / $dbu}] [expr {double([lindex $fit 1]) / $dbu}]]
  }
  foreach {line sources} $faults {
    set signal 0
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
        dict set rerouted $name 1
        set signal 1
      }
    }
    set kinds [lsort -unique $sources]
    if {!$signal && !([llength $kinds] == 1 && $kinds in {net:VDD net:VSS})} {
      lappend fixed_faults "[string trim $sources] in [lmap value $box {expr {double($value) / $dbu}}]"
    }
  }
}
if {[llength $fixed_faults]} {
  error "grid patch: [llength $fixed_faults] faults with no signal net to move, the first [lindex $fixed_faults 0]"
}
set channel [open $build_dir/grid_patch_nets.txt w]
puts $channel [join [dict keys $rerouted] \n]
close $channel
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "grid patch: the checker names net $name, which the design does not have"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "grid patch: [dict size $rerouted] signal nets to route again, $fitted stacks fitted beside a clock trunk, $kept_out taken out again"
