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

set patch_boxes {}
set patch_shapes {}
set stacks 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  # rails, straps, and the shapes of each via stack by its centre
  set rails {}
  set straps {}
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
      } elseif {$layer ne "TopMetal1"} {
        dict lappend stack_shapes $centre $sbox
      }
    }
  }

  set swire [odb::dbSWire_create $net ROUTED]
  set metal1 [$tech findLayer Metal1]
  foreach rail $rails {
    set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
    if {![dict exists $feeds $y]} {
      continue
    }
    set fed {}
    foreach x [dict get $feeds $y] {
      if {$x >= [$rail xMin] && $x <= [$rail xMax]} {
        lappend fed $x
      }
    }
    set fed [lsort -integer $fed]
    if {![llength $fed]} {
      continue
    }
    foreach side {west east} end [list [$rail xMin] [$rail xMax]] last [list [lindex $fed 0] [lindex $fed end]] {
      if {abs($end - $last) <= $half_pitch} {
        continue
      }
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
      set added [list [odb::dbSBox_create $swire $metal1 {*}$box FOLLOWPIN]]
      foreach shape [dict get $stack_shapes "$last $y"] {
        if {[$shape isVia]} {
          lassign [$shape getViaXY] via_x via_y
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
          lappend added [odb::dbSBox_create $swire $via [expr {$via_x + $shift}] $via_y [$shape getWireShapeType]]
        } else {
          lappend added [odb::dbSBox_create $swire [$shape getTechLayer] [expr {[$shape xMin] + $shift}] \
            [$shape yMin] [expr {[$shape xMax] + $shift}] [$shape yMax] [$shape getWireShapeType]]
        }
      }
      lappend patch_boxes [list [expr {min([lindex $box 0], $x0) - 2 * $dbu}] [expr {$y - 2 * $dbu}] \
        [expr {max([lindex $box 2], $x1) + 2 * $dbu}] [expr {$y + 2 * $dbu}]]
      lappend patch_shapes $added
      incr stacks
    }
  }
}
puts "grid patch: $stacks rail ends fed through a new via stack"

# Signal wires cross the halo on every layer of the stack, so the checker finds shorts and spacing
# faults around most new stacks. The nets that it names there lose their wires and are routed again
# by the ECO's detailed routing, around the new shapes. A fault with anything but a signal net
# (a pin, an obstruction, the other supply net) cannot be mended so and stops the step. Cut
# spacing among the cuts of one supply net is counted only because a signal via stands near, and
# clears with it.
# A stack in the way of a clock trunk is taken out again, since a trunk that the router lays anew
# can come out with single-width wire (runs S8 to E12), and that rail end stays as it was.
set rerouted [dict create]
set fixed_faults {}
set kept_out 0
foreach box $patch_boxes added $patch_shapes {
  drt::check_drc -box $box -output_file $build_dir/grid_patch_drc.rpt -marker_name grid_patch
  set channel [open $build_dir/grid_patch_drc.rpt]
  set text [read $channel]
  close $channel
  set trunk 0
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name] && [$block findNet $name] ne "NULL"
        && [[$block findNet $name] getNonDefaultRule] ne "NULL"} {
        set trunk 1
      }
    }
  }
  if {$trunk} {
    foreach shape $added {
      odb::dbSBox_destroy $shape
    }
    incr kept_out
    continue
  }
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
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
puts "grid patch: [dict size $rerouted] signal nets to route again, $kept_out stacks taken out again for a clock trunk"
