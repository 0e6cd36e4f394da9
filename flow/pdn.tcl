source [file join [file dirname [info script]] settings.tcl]

load_stage floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# rail width from the cells' own supply pins
set rail_width 0.0
foreach mterm [[[ord::get_db] findMaster sg13g2_inv_1] getMTerms] {
  if {[$mterm getName] eq "VDD"} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getDX] > [$box getDY]} {
          set rail_width [expr {double([$box getDY]) / $dbu}]
        }
      }
    }
  }
}

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, fed from the pads through the ring
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width \
  -spacings $ring_spacing -core_offsets $ring_core_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $mesh_width -pitch $mesh_pitch \
  -offset [expr {$mesh_pitch / 4}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $mesh_width -pitch $mesh_pitch \
  -offset [expr {$mesh_pitch / 4}] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# arrays: Metal5 straps across their Metal4 supply pins, tied up to TopMetal1
# every pin piece must hold a whole strap of each net, so the pitch follows the shortest piece
set shortest_pin 1e9
foreach master $sram_masters {
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "Metal4"} {
          set shortest_pin [expr {min($shortest_pin, double([$box getDY]) / $dbu)}]
        }
      }
    }
  }
}
set sram_strap_pitch [expr {floor($shortest_pin - $sram_strap_width)}]
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# The ring reaches the pads of the east and west sides only, since a link to a north or south pad
# would run against the preferred direction of TopMetal2. These links are drawn here: VDD, the outer
# ring, on TopMetal2 down to the pad's VDD rail, and VSS on TopMetal1 into the pad's VSS rail, which
# lies nearest the core.
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set link_width [expr {round($mesh_width * $dbu)}]

proc ring_segment {net side} {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getWireShapeType] ne "RING" || [[$sbox getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      if {($side eq "north" && [$sbox yMin] > [$::core yMax]) \
        || ($side eq "south" && [$sbox yMax] < [$::core yMin])} {
        return $sbox
      }
    }
  }
  error "no ring on the $side side for [$net getName]"
}

proc block_via {width height} {
  foreach via [$::block getVias] {
    set box [$via getBBox]
    if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2" \
      && [$box getDX] == $width && [$box getDY] == $height} {
      return $via
    }
  }
  error "no TopMetal1 to TopMetal2 via of $width by $height"
}

proc pad_rail {inst pin side} {
  set rail NULL
  set best 1e12
  set box [$inst getBBox]
  foreach geometry [[$inst findITerm $pin] getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] ne "TopMetal1" || [$rect dx] < [$box getDX]} {
      continue
    }
    set depth [expr {$side eq "north" ? [$rect yMin] - [$box yMin] : [$box yMax] - [$rect yMax]}]
    if {$depth < $best} {
      set best $depth
      set rail $rect
    }
  }
  return $rail
}

# The pad's vdd pin shape on TopMetal2 that holds the link's end, a square of the link's width
# centred at y, or NULL. A supply pad (sg13g2_IOPadVdd) has such a plate over its vdd rail, tied to
# the rail by its own TopVia2 array, which the views leave out; a link that ends on the plate is
# joined to the rail already, and a via of the grid's own there would sit 0.10 to 0.14 um from the
# pad's cuts, under the TopVia2 spacing of 1.06 um (design rule TV2.b).
proc pin_top_metal2 {inst x0 y x1} {
  set half [expr {($x1 - $x0) / 2}]
  foreach geometry [[$inst findITerm vdd] getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] eq "TopMetal2" && [$rect xMin] <= $x0 && [$rect xMax] >= $x1 \
      && [$rect yMin] <= $y - $half && [$rect yMax] >= $y + $half} {
      return $rect
    }
  }
  return NULL
}

# the mesh stripe of the net that crosses the ring nearest to x, within the span x0 to x1
proc crossing_stripe {net layer ring x x0 x1} {
  set found ""
  set best 1e12
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getWireShapeType] ne "STRIPE" || [[$sbox getTechLayer] getName] ne $layer} {
        continue
      }
      if {[$sbox xMin] < $x0 || [$sbox xMax] > $x1 || [$sbox yMin] > [$ring yMin] \
        || [$sbox yMax] < [$ring yMax]} {
        continue
      }
      set distance [expr {abs(([$sbox xMin] + [$sbox xMax]) / 2 - $x)}]
      if {$distance < $best} {
        set best $distance
        set found $sbox
      }
    }
  }
  return $found
}

# whether a box on the layer keeps its spacing to every supply wire of another net
proc clear_of_others {net layer x0 y0 x1 y1} {
  set spacing [$layer getSpacing]
  foreach other [list $::vdd $::vss] {
    if {$other eq $net} {
      continue
    }
    foreach swire [$other getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} {
          continue
        }
        if {[$sbox xMin] < $x1 + $spacing && [$sbox xMax] > $x0 - $spacing \
          && [$sbox yMin] < $y1 + $spacing && [$sbox yMax] > $y0 - $spacing} {
          return 0
        }
      }
    }
  }
  return 1
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
if {[[ring_segment $vdd north] yMin] < [[ring_segment $vss north] yMax]} {
  error "the VDD ring must lie outside the VSS ring for the pad links"
}
set ring_height [expr {round($ring_width * $dbu)}]
set ring_via [block_via $link_width $ring_height]
set rail_via [block_via $link_width $link_width]
set links 0
set plate_links 0
foreach inst [$block getInsts] {
  if {![$inst isPad] || ![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set to_side [expr {min([$box xMin] - [$die xMin], [$die xMax] - [$box xMax])}]
  if {[$die yMax] - [$box yMax] < $to_side} {
    set side north
  } elseif {[$box yMin] - [$die yMin] < $to_side} {
    set side south
  } else {
    continue
  }
  foreach net [list $vdd $vss] pin {vdd vss} shift {-0.25 0.25} {
    set ring [ring_segment $net $side]
    set rail [pad_rail $inst $pin $side]
    set x0 [expr {$middle + round($shift * [$box getDX]) - $link_width / 2}]
    set x1 [expr {$x0 + $link_width}]
    if {$rail eq "NULL" || $x0 < [$ring xMin] || $x1 > [$ring xMax]} {
      continue
    }
    set rail_middle [expr {([$rail yMin] + [$rail yMax]) / 2}]
    if {$side eq "north"} {
      set y0 [$ring yMin]
      set y1 [expr {$rail_middle + $link_width / 2}]
    } else {
      set y0 [expr {$rail_middle - $link_width / 2}]
      set y1 [$ring yMax]
    }
    set ring_middle [expr {([$ring yMin] + [$ring yMax]) / 2}]
    set layer [$tech findLayer [expr {$pin eq "vdd" ? "TopMetal2" : "TopMetal1"}]]

    # A VSS link continues a VSS mesh stripe that crosses the ring under the pad, away from its
    # edges, if there is one, since the grid's own via is already there and a link beside it would
    # meet a VDD stripe.
    set stripe ""
    if {$pin eq "vss"} {
      set stripe [crossing_stripe $net TopMetal1 $ring [expr {($x0 + $x1) / 2}] \
        [expr {max([$box xMin] + $link_width, [$ring xMin])}] \
        [expr {min([$box xMax] - $link_width, [$ring xMax])}]]
    }
    if {$stripe ne ""} {
      set x0 [$stripe xMin]
      set x1 [$stripe xMax]
    }
    if {![clear_of_others $net $layer $x0 $y0 $x1 $y1]} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
    if {$pin eq "vdd" && [pin_top_metal2 $inst $x0 $rail_middle $x1] ne "NULL"} {
      incr plate_links
    } elseif {$pin eq "vdd"} {
      odb::dbSBox_create $swire $rail_via [expr {($x0 + $x1) / 2}] $rail_middle STRIPE
    } elseif {$stripe eq ""} {
      odb::dbSBox_create $swire $ring_via [expr {($x0 + $x1) / 2}] $ring_middle STRIPE
    }
    incr links
  }
}
puts "pdn: $links links from the ring to north and south pads, $plate_links of them ending on a pad's own TopMetal2"

# The rows stop at the arrays' halos. Where the next strap of a rail's own net lies in the halo or
# over the array, the rail crosses no strap there and hangs up to 55 um from its last via stack.
# Each rail end beyond half the pitch is run on into the halo under a strap of its net and gets a
# copy of its last stack there. Where no strap of the net runs in the halo clear of the array, a
# short one is added in the middle of the halo and tied to the TopMetal2 straps of its net above.
set half_pitch [expr {round($mesh_pitch * $dbu / 2)}]
set halo [expr {round($macro_halo * $dbu)}]
set metal1 [$tech findLayer Metal1]
set top_metal1 [$tech findLayer TopMetal1]
set arrays {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend arrays [$inst getBBox]
  }
}

proc clear_of_arrays {x0 y0 x1 y1} {
  foreach box $::arrays {
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 0
    }
  }
  return 1
}

set rail_stacks 0
set halo_straps 0
foreach net [list $vdd $vss] {

  # rails, feeds, stacks by their centre, and the net's straps on both top layers
  set pieces [dict create]
  set feeds [dict create]
  set stacks [dict create]
  set straps {}
  set crossing_straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        if {[[$via getBottomLayer] getName] eq "Metal1"} {
          dict lappend feeds $y $x
        }
        dict lappend stacks "$x $y" $sbox
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {$layer eq "Metal1" && [$sbox getWireShapeType] eq "FOLLOWPIN"} {
        dict lappend pieces $y $box
      } elseif {$layer eq "TopMetal1" && [$sbox getWireShapeType] eq "STRIPE" && [$sbox getDY] > [$sbox getDX]} {
        lappend straps $box
      } elseif {$layer eq "TopMetal2" && [$sbox getWireShapeType] eq "STRIPE" && [$sbox getDX] > [$sbox getDY]} {
        lappend crossing_straps $box
      }
    }
  }

  # rail ends beyond half the pitch from their last stack, grouped by side and end
  set hanging [dict create]
  dict for {y boxes} $pieces {
    set rails {}
    foreach piece [lsort -integer -index 0 $boxes] {
      if {[llength $rails] && [lindex $piece 0] <= [lindex $rails end 2]} {
        lset rails end 2 [expr {max([lindex $rails end 2], [lindex $piece 2])}]
      } else {
        lappend rails $piece
      }
    }
    set xs {}
    if {[dict exists $feeds $y]} {
      set xs [lsort -integer [dict get $feeds $y]]
    }
    foreach rail $rails {
      lassign $rail x0 y0 x1 y1
      set fed {}
      foreach x $xs {
        if {$x >= $x0 && $x <= $x1} {
          lappend fed $x
        }
      }
      if {![llength $fed]} {
        error "the [$net getName] rail at y [expr {double($y) / $dbu}] has no via stack"
      }
      foreach side {west east} end [list $x0 $x1] last [list [lindex $fed 0] [lindex $fed end]] {
        if {abs($end - $last) > $half_pitch} {
          dict lappend hanging "$side $end" [list $y0 $y1 $last]
        }
      }
    }
  }

  # rails side by side along one array edge share a strap
  set swire [odb::dbSWire_create $net ROUTED]
  dict for {key ends} $hanging {
    lassign $key side end
    set groups {}
    foreach rail [lsort -integer -index 0 $ends] {
      if {[llength $groups] && [lindex $rail 0] - [lindex $groups end end 1] <= $half_pitch} {
        lset groups end end+1 $rail
      } else {
        lappend groups [list $rail]
      }
    }
    foreach group $groups {
      set low [lindex $group 0 0]
      set high [lindex $group end 1]

      # a strap of the mesh inside the halo, else a new one in its middle
      set line ""
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set gap [expr {$side eq "east" ? $x0 - $end : $end - $x1}]
        if {$gap >= 0 && $gap + $x1 - $x0 <= $halo && $y0 <= $low && $y1 >= $high \
          && [clear_of_arrays $x0 $low $x1 $high]} {
          set line [list $x0 $x1]
        }
      }
      if {$line eq ""} {
        set middle [expr {$side eq "east" ? $end + $halo / 2 : $end - $halo / 2}]
        set x0 [expr {$middle - $link_width / 2}]
        set x1 [expr {$x0 + $link_width}]
        if {![clear_of_arrays $x0 $low $x1 $high] || ![clear_of_others $net $top_metal1 $x0 $low $x1 $high]} {
          error "no room for a [$net getName] strap in the halo at x [expr {double($middle) / $dbu}]"
        }
        set ties 0
        foreach crossing $crossing_straps {
          lassign $crossing cx0 cy0 cx1 cy1
          if {$cx0 <= $x0 && $cx1 >= $x1 && $cy0 >= $low && $cy1 <= $high} {
            odb::dbSBox_create $swire $rail_via $middle [expr {($cy0 + $cy1) / 2}] STRIPE
            incr ties
          }
        }
        if {!$ties} {
          error "no TopMetal2 strap of [$net getName] crosses the halo at x [expr {double($middle) / $dbu}]"
        }
        odb::dbSBox_create $swire $top_metal1 $x0 $low $x1 $high STRIPE
        set line [list $x0 $x1]
        incr halo_straps
      }

      # each rail on under the strap, with the stack of its last crossing moved there
      lassign $line x0 x1
      set middle [expr {($x0 + $x1) / 2}]
      foreach rail $group {
        lassign $rail y0 y1 last
        set y [expr {($y0 + $y1) / 2}]
        if {$side eq "east"} {
          odb::dbSBox_create $swire $metal1 $end $y0 $x1 $y1 FOLLOWPIN
        } else {
          odb::dbSBox_create $swire $metal1 $x0 $y0 $end $y1 FOLLOWPIN
        }
        foreach shape [dict get $stacks "$last $y"] {
          lassign [$shape getViaXY] via_x via_y
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
          if {[[$via getBottomLayer] getName] eq "TopMetal1"} {
            continue
          }
          odb::dbSBox_create $swire $via [expr {$via_x + $middle - $last}] $via_y [$shape getWireShapeType]
        }
        incr rail_stacks
      }
    }
  }
}
puts "pdn: $rail_stacks rail ends fed in the arrays' halos, $halo_straps straps added there"

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage pdn
