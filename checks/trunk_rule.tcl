source [file join [file dirname [file normalize [info script]]] layout_common.tcl]

# a taper may run this far at the minimum width, in um
set taper_length 4.0

if {[catch {
  read_lefs
  read_def $::env(PUFFIN_CHECK_DEF)
} message]} {
  verdict trunk_rule 0 "cannot load the layout: $message"
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# trunks: the clock gates' output nets, and every clock net from the clk pad that has a gate below it
set root [core_net_of_port clk p2c]
if {$root eq "NULL"} {
  verdict trunk_rule 0 "no net on the core side of the clk pad"
}
set network [clock_nets_below $root]
set trunks [dict create]
set gates 0
foreach net $network {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [is_clock_gate [$driver getInst]]} {
    dict set trunks [$net getName] $net
    incr gates
  }
}
if {$gates == 0} {
  verdict trunk_rule 0 "no clock gate below the clk pad"
}

# from the leaves up, so that a buffer's output net is judged before its input net
set above [dict create]
foreach net [lreverse $network] {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set below NULL
    if {[is_clock_buffer $inst]} {
      set below [[$inst getFirstOutput] getNet]
    }
    if {[is_clock_gate $inst] || ($below ne "NULL" && [dict exists $above [$below getName]])} {
      dict set above [$net getName] 1
      dict set trunks [$net getName] $net
      break
    }
  }
}
set trunks [dict values $trunks]
puts "[llength $trunks] trunk nets above and at $gates clock gates"

apply_case

proc plural {count noun} {
  return [expr {$count == 1 ? "1 $noun" : "$count ${noun}s"}]
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# trunk wires
# Every wire must be at least twice the layer's minimum width, apart from the short tapers at pins
# and vias, which the router draws at the minimum width whatever the rule. The tapers are also
# left out of the spacing, because they reach pins that stand at the minimum spacing.
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set unrouted {}
set segments {}
set narrow [dict create]
set layers_used [dict create]
set tapers 0
foreach net $trunks {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted $name
    continue
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia] || [$iterator isPatch]} {
      continue
    }
    set layer [$shape getTechLayer]
    dict set layers_used $name [$layer getName] 1
    set width [expr {min([$shape getDX], [$shape getDY])}]
    set length [expr {max([$shape getDX], [$shape getDY])}]
    if {$width < 2 * [$layer getWidth] && $length <= $taper_length * $dbu} {
      incr tapers
      continue
    }
    if {![info exists least_width([$layer getName])] || $width < $least_width([$layer getName])} {
      set least_width([$layer getName]) $width
    }
    if {$width < 2 * [$layer getWidth]} {
      dict lappend narrow $name "[microns $width] x [microns $length] um on [$layer getName]"
      continue
    }
    lappend segments [list $name [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
      $width [expr {2 * [$layer getSpacing]}]]
  }
}

# Each wire is entered in the bins that its clearance zone covers, twice the needed spacing wide,
# so that the nearest neighbour is found whenever it lies within that distance.
set bin_size [expr {10 * $dbu}]
set bins [dict create]
set columns [dict create]
set index 0
foreach segment $segments {
  lassign $segment name layer_name xl yl xh yh width need
  set reach [expr {2 * $need}]
  for {set i [expr {($xl - $reach) / $bin_size}]} {$i <= ($xh + $reach) / $bin_size} {incr i} {
    for {set j [expr {($yl - $reach) / $bin_size}]} {$j <= ($yh + $reach) / $bin_size} {incr j} {
      dict lappend bins $layer_name,$i,$j $index
      dict set columns $i,$j 1
    }
  }
  set clearance($index) $reach
  set closest($index) ""
  incr index
}
set trunk_layers [lsort -unique [lmap segment $segments {lindex $segment 1}]]

# nearest shape of another net, or of no net, to each trunk wire
proc measure {layer_name xl yl xh yh owner} {
  global bins bin_size segments clearance closest
  for {set i [expr {$xl / $bin_size}]} {$i <= $xh / $bin_size} {incr i} {
    for {set j [expr {$yl / $bin_size}]} {$j <= $yh / $bin_size} {incr j} {
      if {![dict exists $bins $layer_name,$i,$j]} {
        continue
      }
      foreach index [dict get $bins $layer_name,$i,$j] {
        if {[info exists seen_$index]} {
          continue
        }
        set seen_$index 1
        lassign [lindex $segments $index] name - sxl syl sxh syh
        if {$name eq $owner} {
          continue
        }
        set dx [expr {max(0, $xl - $sxh, $sxl - $xh)}]
        set dy [expr {max(0, $yl - $syh, $syl - $yh)}]
        set distance [expr {round(hypot($dx, $dy))}]
        if {$distance < $clearance($index)} {
          set clearance($index) $distance
          set closest($index) [expr {$owner eq "" ? "a pin or obstruction" : $owner}]
        }
      }
    }
  }
}

# shapes of the layers of a via, from the lower left corner of its box
proc via_layers {via} {
  global via_shapes trunk_layers
  set key [$via getName]
  if {![info exists via_shapes($key)]} {
    set box [$via getBBox]
    set via_shapes($key) {}
    foreach part [$via getBoxes] {
      set layer_name [[$part getTechLayer] getName]
      if {$layer_name in $trunk_layers} {
        lappend via_shapes($key) [list $layer_name [expr {[$part xMin] - [$box xMin]}] \
          [expr {[$part yMin] - [$box yMin]}] [expr {[$part xMax] - [$box xMin]}] [expr {[$part yMax] - [$box yMin]}]]
      }
    }
  }
  return $via_shapes($key)
}

proc measure_via {via xl yl owner} {
  foreach part [via_layers $via] {
    lassign $part layer_name pxl pyl pxh pyh
    measure $layer_name [expr {$xl + $pxl}] [expr {$yl + $pyl}] [expr {$xl + $pxh}] [expr {$yl + $pyh}] $owner
  }
}

# wires and vias of every other net
foreach net [$block getNets] {
  set owner [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        measure_via $via [$shape xMin] [$shape yMin] $owner
      } else {
        set layer_name [[$shape getTechLayer] getName]
        if {$layer_name in $trunk_layers} {
          measure $layer_name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $owner
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        measure_via $via [$box xMin] [$box yMin] $owner
      } elseif {[[$box getTechLayer] getName] in $trunk_layers} {
        measure [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner
      }
    }
  }
}

# pins and obstructions of the cells, arrays and pads near a trunk
proc master_shapes {master} {
  global master_shapes_of trunk_layers
  set key [$master getName]
  if {![info exists master_shapes_of($key)]} {
    set master_shapes_of($key) {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getName] in $trunk_layers} {
            lappend master_shapes_of($key) [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
              [$mterm getName]]
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $trunk_layers} {
        lappend master_shapes_of($key) [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""]
      }
    }
  }
  return $master_shapes_of($key)
}

set rectangle [odb::Rect]
foreach inst [$block getInsts] {
  set parts [master_shapes [$inst getMaster]]
  if {![llength $parts]} {
    continue
  }
  set box [$inst getBBox]
  set near 0
  for {set i [expr {[$box xMin] / $bin_size}]} {!$near && $i <= [$box xMax] / $bin_size} {incr i} {
    for {set j [expr {[$box yMin] / $bin_size}]} {$j <= [$box yMax] / $bin_size} {incr j} {
      if {[dict exists $columns $i,$j]} {
        set near 1
        break
      }
    }
  }
  if {!$near} {
    continue
  }
  set transform [$inst getTransform]
  foreach part $parts {
    lassign $part layer_name xl yl xh yh pin
    set owner ""
    if {$pin ne ""} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set owner [[$iterm getNet] getName]
      }
    }
    $rectangle init $xl $yl $xh $yh
    $transform apply $rectangle
    measure $layer_name [$rectangle xMin] [$rectangle yMin] [$rectangle xMax] [$rectangle yMax] $owner
  }
}

# pins of the chip and obstructions of the layout
foreach bterm [$block getBTerms] {
  set owner [expr {[$bterm getNet] eq "NULL" ? "" : [[$bterm getNet] getName]}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $trunk_layers} {
        measure [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getName] in $trunk_layers} {
    measure [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""
  }
}

# figures per layer and per net
set crowded [dict create]
set index 0
foreach segment $segments {
  lassign $segment name layer_name xl yl xh yh width need
  if {![info exists least_space($layer_name)] || $clearance($index) < $least_space($layer_name)} {
    set least_space($layer_name) $clearance($index)
  }
  if {$clearance($index) < $need} {
    dict lappend crowded $name [format "%s um from %s on %s at (%s, %s)" [microns $clearance($index)] \
      $closest($index) $layer_name [microns $xl] [microns $yl]]
  }
  incr index
}
set report [open $output_dir/trunk_rule.rpt w]
foreach layer_name [lsort [array names least_width]] {
  set layer [$tech findLayer $layer_name]
  set double_spacing [expr {2 * [$layer getSpacing]}]
  if {![info exists least_space($layer_name)]} {
    set spacing "not measured"
  } elseif {$least_space($layer_name) >= 2 * $double_spacing} {
    set spacing "over [microns $least_space($layer_name)] um"
  } else {
    set spacing "[microns $least_space($layer_name)] um"
  }
  set line [format "%s: least width %s um (rule %s), least spacing %s (rule %s)" $layer_name \
    [microns $least_width($layer_name)] [microns [expr {2 * [$layer getWidth]}]] $spacing [microns $double_spacing]]
  puts $line
  puts $report $line
}

# the rule on the net, which the router reads, and the wires as drawn
set misses {}
set ruled 0
foreach net $trunks {
  set name [$net getName]
  if {$name in $unrouted} {
    continue
  }
  set faults {}
  set rule [$net getNonDefaultRule]
  set layer_rules_met [expr {$rule ne "NULL"}]
  foreach layer_name [dict keys [dict get $layers_used $name]] {
    set layer [$tech findLayer $layer_name]
    set layer_rule [expr {$rule eq "NULL" ? "NULL" : [$rule getLayerRule $layer]}]
    if {$layer_rule eq "NULL" || [$layer_rule getWidth] < 2 * [$layer getWidth] \
      || [$layer_rule getSpacing] < 2 * [$layer getSpacing]} {
      set layer_rules_met 0
    }
  }
  incr ruled $layer_rules_met
  if {!$layer_rules_met} {
    lappend faults [expr {$rule eq "NULL" ? "no routing rule" : "rule [$rule getName] under twice the minimum"}]
  }
  if {[dict exists $narrow $name]} {
    set wires [dict get $narrow $name]
    lappend faults "[plural [llength $wires] {narrow wire}], such as [lindex $wires 0]"
  }
  if {[dict exists $crowded $name]} {
    set wires [dict get $crowded $name]
    lappend faults "[plural [llength $wires] wire] under twice the minimum spacing, such as [lindex $wires 0]"
  }
  puts $report "$name: [expr {[llength $faults] ? [join $faults {; }] : {double width and spacing}}]"
  if {[llength $faults]} {
    lappend misses "$name ([join $faults {; }])"
  }
}
close $report
set count [llength $trunks]
puts "$ruled of $count trunk nets carry a rule of double width and spacing; [llength $segments] wires measured, $tapers tapers left out"

if {[llength $unrouted]} {
  verdict trunk_rule 0 "[llength $unrouted] of $count trunk nets are not routed, such as [lindex $unrouted 0]"
}
if {[llength $misses]} {
  verdict trunk_rule 0 "[llength $misses] of $count trunk nets below double width and spacing: [join [lrange $misses 0 2] {, }]"
}
verdict trunk_rule 1 "$count trunk nets at double width and spacing on every layer they use"
