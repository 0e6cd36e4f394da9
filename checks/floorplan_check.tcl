set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/settings.tcl
source [file join [file dirname [file normalize [info script]]] rail_ends.tcl]

# targets of the floorplan and scan plan
# The planned 53% holds for the routed chip. This check runs before the clock tree and the routing
# repairs, which add one to two points, and the outline stays fixed while the RTL still changes after
# freeze, so 3 points either way (about 6% of the cell area) are allowed.
set target_utilization 53.0
set utilization_tolerance 3.0
set halo_target 20.0
set facing_pins_target 80.0
set region_separation_target 20.0
set chain_target 4
# the longest chain at most this many percent longer than the shortest, or one register where that
# allows less
set chain_spread_target 1.0
set top_signal_layer Metal5

set failures 0
set passes 0

proc result {item ok text} {
  if {$ok} {
    incr ::passes
    puts "pass $item: $text"
  } else {
    incr ::failures
    puts "FAIL $item: $text"
  }
}

proc verdict {item bad good} {
  if {[llength $bad]} {
    result $item 0 [join [lrange $bad 0 4] {, }]
  } else {
    result $item 1 $good
  }
}

proc finish {} {
  puts "floorplan: $::passes passed, $::failures failed"
  exit [expr {$::failures ? 1 : 0}]
}

# any error means the check could not run, which is a failure
if {[catch {
  read_lefs
  set def $build_dir/place.def
  if {[info exists ::env(PUFFIN_CHECK_DEF)]} {
    set def $::env(PUFFIN_CHECK_DEF)
  }
  read_def $def
} message]} {
  result load 0 $message
  finish
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc is_register {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc pad_of_port {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    return NULL
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] isPad]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_inverter {inst} {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

# input pins that a net reaches through buffers and inverters, each with its inversion
proc loads_through_buffers {net {inverted 0}} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst] || [is_inverter $inst]} {
      set loads [concat $loads [loads_through_buffers [[$inst getFirstOutput] getNet] \
        [expr {$inverted ^ [is_inverter $inst]}]]]
    } else {
      lappend loads [list $iterm $inverted]
    }
  }
  return $loads
}

proc check_all {} {
  global block db dbu

  # utilization
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isCore] && ![string match sg13g2_fill* [$master getName]])} {
      set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set utilization [expr {100.0 * $used / $core_area}]
  result utilization [expr {abs($utilization - $::target_utilization) <= $::utilization_tolerance}] \
    [format "%.2f %% of the core, planned %.0f +/- %.0f" $utilization $::target_utilization \
      $::utilization_tolerance]

  # macros
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set bad {}
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getOrient] ni {R0 MX}} {
      lappend bad "[$macro getName] is [$macro getOrient]"
    }
    if {![$macro isFixed]} {
      lappend bad "[$macro getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
      || [$box yMax] > [$core yMax]} {
      lappend bad "[$macro getName] leaves the core"
    }
  }
  if {[llength $macros] != 9} {
    lappend bad "[llength $macros] arrays, planned 9"
  }
  verdict macros $bad "9 arrays, all R0 or MX, fixed, inside the core"

  set halo [expr {round($::halo_target * $dbu)}]
  set intruders {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set keep [$macro getBBox]
      if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo \
        && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
        lappend intruders "[$inst getName] at [$macro getName]"
      }
    }
  }
  verdict halos $intruders "no cell within $::halo_target um of an array"

  # pins sit on the bottom edge in R0 and on the top edge in MX
  set bad {}
  foreach first $macros {
    foreach second $macros {
      if {$first eq $second} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin]} {
        if {[$a yMax] > [$b yMin] && [$b yMax] > [$a yMin] && [$a xMax] <= [$b xMin]} {
          set gap [um [expr {[$b xMin] - [$a xMax]}]]
          if {$gap < 2 * $::halo_target} {
            lappend bad [format "%s and %s side by side %.1f um apart" [$first getName] \
              [$second getName] $gap]
          }
        }
        continue
      }
      if {[$a yMax] <= [$b yMin] && [$first getOrient] eq "MX" && [$second getOrient] eq "R0"} {
        set gap [um [expr {[$b yMin] - [$a yMax]}]]
        if {$gap < $::facing_pins_target} {
          lappend bad [format "%s faces %s at %.1f um" [$first getName] [$second getName] $gap]
        }
      }
      if {[$a yMax] <= [$b yMin] && [$a yMax] + 2 * $halo > [$b yMin]} {
        lappend bad "[$first getName] and [$second getName] are closer than two halos"
      }
    }
  }
  verdict spacing $bad "facing pin edges at least $::facing_pins_target um apart, others two halos"

  set north {}
  set south {}
  set row [[lindex [$block getRows] 0] getSite]
  set row [$row getHeight]
  foreach macro $macros {
    if {[[$macro getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
      continue
    }
    set box [$macro getBBox]
    if {[$core yMax] - [$box yMax] < $row && [$macro getOrient] eq "R0"} {
      lappend north [$box xMin]
    } elseif {[$box yMin] - [$core yMin] < $row && [$macro getOrient] eq "MX"} {
      lappend south [$box xMin]
    }
  }
  result ways [expr {[llength $north] == 2 && [llength $south] == 2 \
    && [lindex [lsort -integer $north] 0] - [$core xMin] < $row \
    && [lindex [lsort -integer $south] 0] - [$core xMin] < $row}] \
    "[llength $north] ways on the north edge facing south and [llength $south] on the south edge\
 facing north, from the west edge"

  # pads: sides, counts and the bus order
  set die [$block getDieArea]
  set width [$die dx]
  set height [$die dy]
  set sides {north {} east {} south {} west {}}
  set positions {}
  foreach inst [$block getInsts] {
    if {![$inst isPad] || ![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]
    set distances [list [expr {$height - $y}] north [expr {$width - $x}] east $y south $x west]
    set side [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
    switch $side {
      north {set position $x}
      east {set position [expr {$width + $height - $y}]}
      south {set position [expr {2 * $width + $height - $x}]}
      west {set position [expr {2 * $width + $height + $y}]}
    }
    dict lappend sides $side $inst
    dict set positions [$inst getName] $position
  }
  set counts {}
  set bad {}
  dict for {side pads} $sides {
    lappend counts "$side [llength $pads]"
    foreach kind {Vdd Vss IOVdd IOVss} {
      set found 0
      foreach pad $pads {
        if {[[$pad getMaster] getName] eq "sg13g2_IOPad$kind"} {
          incr found
        }
      }
      if {!$found} {
        lappend bad "no $kind pad on the $side"
      }
    }
  }
  if {[join $counts] ne "north 22 east 22 south 22 west 23"} {
    lappend bad "pads by side: [join $counts {, }]"
  }
  verdict pad_sides $bad "[join $counts {, }], each with core and I/O supplies"

  set bad {}
  foreach port {clk rst_n spi_sck spi_cs_n spi_mosi spi_miso test_mode scan_en irq err} {
    set pad [pad_of_port $port]
    if {$pad eq "NULL" || [lsearch [dict get $sides west] $pad] < 0} {
      lappend bad $port
    }
  }
  verdict west_pins [lmap port $bad {string cat $port " is not on the west"}] \
    "clock, reset, SPI and test pins on the west"

  set bus {bus_clk bus_cs_n bus_we_n bus_oe_n}
  foreach {name width} {bus_addr 18 bus_data 32 bus_ecc 7} {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend bus "$name\[$bit\]"
    }
  }
  set order {}
  set missing {}
  foreach port $bus {
    set pad [pad_of_port $port]
    if {$pad eq "NULL"} {
      lappend missing $port
    } else {
      lappend order [list $port [dict get $positions [$pad getName]]]
    }
  }
  set placed {}
  foreach entry [lsort -integer -index 1 $order] {
    lappend placed [lindex $entry 0]
  }
  set first_signal {}
  foreach pad [dict get $sides north] {
    if {[[$pad getMaster] getType] ne "PAD_POWER"} {
      lappend first_signal [list [$pad getName] [dict get $positions [$pad getName]]]
    }
  }
  set first_signal [lindex [lsort -integer -index 1 $first_signal] 0 0]
  set west_ok 1
  set lowest_control 1e12
  foreach port {clk rst_n spi_sck spi_cs_n spi_mosi spi_miso test_mode scan_en irq err} {
    set pad [pad_of_port $port]
    if {$pad ne "NULL"} {
      set lowest_control [expr {min($lowest_control, [dict get $positions [$pad getName]])}]
    }
  }
  foreach port $bus {
    set pad [pad_of_port $port]
    if {$pad ne "NULL" && [lsearch [dict get $sides west] $pad] >= 0 \
      && [dict get $positions [$pad getName]] > $lowest_control} {
      set west_ok 0
    }
  }
  set bad [lmap port $missing {string cat $port " has no pad"}]
  foreach wanted $bus got $placed {
    if {$wanted ne $got} {
      lappend bad "$got stands where $wanted belongs"
      break
    }
  }
  if {[pad_of_port bus_clk] eq "NULL" || $first_signal ne [[pad_of_port bus_clk] getName]} {
    lappend bad "the bus does not start at the north-west corner"
  }
  if {!$west_ok} {
    lappend bad "bus pins above the control pins on the west"
  }
  verdict bus_order $bad \
    "bus clockwise from the north-west corner, last pins at the south end of the west"

  # routing layers, in the flow's settings and in the design
  set tech [$db getTech]
  set top_level [[$tech findLayer $::top_signal_layer] getRoutingLevel]
  set bad {}
  foreach range [list $::signal_layers $::clock_layers] {
    set upper [lindex [split $range -] end]
    if {[[$tech findLayer $upper] getRoutingLevel] > $top_level} {
      lappend bad "setting $range"
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend bad "port [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    foreach shape [[$net getWire] getShapes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend bad "net [$net getName]"
        break
      }
    }
  }
  verdict layers [lmap item $bad {string cat $item " above $::top_signal_layer"}] \
    "signals on $::top_signal_layer and below"

  # every rail end within half the mesh pitch of a via stack of its net
  result rail_ends {*}[rail_end_summary $block]

  # scan chains from the bus_data scan inputs to the scan output muxes
  set registers {}
  foreach inst [$block getInsts] {
    if {[is_register $inst]} {
      lappend registers $inst
    }
  }
  set in_chain {}
  set lengths {}
  set bad {}
  for {set chain 0} {$chain < $::chain_target} {incr chain} {
    set pad [pad_of_port "bus_data\[$chain\]"]
    set mux [$block findInst "u_core.u_scan_mux_$chain"]
    if {$mux eq "NULL"} {
      set mux [$block findInst "u_core/u_scan_mux_$chain"]
    }
    if {$pad eq "NULL" || $mux eq "NULL"} {
      lappend bad "chain $chain has no scan input pad or output mux"
      continue
    }
    set net [[$pad findITerm p2c] getNet]
    set length 0
    set last NULL
    while {1} {
      set next {}
      set ends_at_mux 0
      foreach entry [loads_through_buffers $net] {
        set load [lindex $entry 0]
        set name [[$load getMTerm] getName]
        if {$name eq "SCD" && [is_register [$load getInst]]} {
          lappend next [$load getInst]
        } elseif {[$load getInst] eq $mux && $name eq "A1"} {
          set ends_at_mux 1
        }
      }
      if {[llength $next] > 1} {
        lappend bad "chain $chain forks after $length registers"
        break
      }
      if {![llength $next]} {
        if {!$ends_at_mux} {
          lappend bad "chain $chain ends after $length registers without reaching its mux"
        }
        break
      }
      set register [lindex $next 0]
      if {[dict exists $in_chain [$register getName]]} {
        lappend bad "chain $chain loops back at [$register getName]"
        break
      }
      dict set in_chain [$register getName] $chain
      incr length
      set last $register
      set net [[$register findITerm Q] getNet]
    }
    lappend lengths $length
    if {$last ne "NULL" && [synchronizer_first_stage $last $mux]} {
      lappend bad "chain $chain ends on [$last getName], a synchronizer's first stage"
    }
  }
  set unstitched 0
  foreach register $registers {
    if {![dict exists $in_chain [$register getName]]} {
      incr unstitched
    }
  }
  if {$unstitched} {
    lappend bad "$unstitched registers in no chain"
  }
  verdict scan $bad "$::chain_target chains of $lengths registers, each ending on its mux"

  # chain balance
  if {[llength $lengths] == $::chain_target} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    set allowed [expr {max(1, int($shortest * $::chain_spread_target / 100))}]
    result chain_lengths [expr {$longest - $shortest <= $allowed}] [format \
      "chains of %s registers, the longest %d longer than the shortest, at most %d (%.1f %%)" \
      [join $lengths {, }] [expr {$longest - $shortest}] $allowed $::chain_spread_target]
  } else {
    result chain_lengths 0 "[llength $lengths] chains traced, planned $::chain_target"
  }

  # shift enable: scan_en qualified by test_mode, then a buffer tree that feeds scan enable pins only
  set scan_en_net [[[pad_of_port scan_en] findITerm p2c] getNet]
  set test_mode_net [[[pad_of_port test_mode] findITerm p2c] getNet]
  set gates {}
  foreach iterm [$scan_en_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_and2* [[$inst getMaster] getName]] \
      && [[$inst findITerm A] getNet] in [list $scan_en_net $test_mode_net] \
      && [[$inst findITerm B] getNet] in [list $scan_en_net $test_mode_net]} {
      lappend gates $inst
    }
  }
  set bad {}
  set enable_pins 0
  if {[llength $gates] != 1} {
    lappend bad "[llength $gates] gates of scan_en and test_mode"
  } else {
    set nets [list [list [[[lindex $gates 0] getFirstOutput] getNet] 0]]
    while {[llength $nets]} {
      lassign [lindex $nets 0] net inverted
      set nets [lrange $nets 1 end]
      set fanout 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr fanout
        set inst [$iterm getInst]
        if {[is_buffer $inst] || [is_inverter $inst]} {
          lappend nets [list [[$inst getFirstOutput] getNet] [expr {$inverted ^ [is_inverter $inst]}]]
        } elseif {[is_register $inst] && [[$iterm getMTerm] getName] eq "SCE" && !$inverted} {
          incr enable_pins
        } else {
          lappend bad "[$net getName] feeds [$inst getName]"
        }
      }
      if {$fanout > $::scan_fanout} {
        lappend bad "[$net getName] drives $fanout pins"
      }
    }
  }
  if {$enable_pins != [llength $registers]} {
    lappend bad "$enable_pins of [llength $registers] scan enable pins on the tree"
  }
  verdict scan_enable $bad \
    "$enable_pins scan enable pins on a tree of their own from scan_en and test_mode"

  # triplicated registers: each copy in regions of its own, apart from those of the other copies
  set regions {{} {} {}}
  set bad {}
  foreach inst [$block getInsts] {
    if {![regexp {copy([012])_q} [$inst getName] -> copy]} {
      continue
    }
    set region NULL
    if {[$inst getGroup] ne "NULL"} {
      set region [[$inst getGroup] getRegion]
    }
    if {$region eq "NULL"} {
      lappend bad "[$inst getName] in no region"
      continue
    }
    if {[lsearch [lindex $regions $copy] [$region getName]] < 0} {
      lset regions $copy [concat [lindex $regions $copy] [$region getName]]
    }
    set box [$inst getBBox]
    set inside 0
    foreach boundary [$region getBoundaries] {
      if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] \
        && [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
        set inside 1
      }
    }
    if {!$inside} {
      lappend bad "[$inst getName] outside [$region getName]"
    }
  }
  set separation [expr {round($::region_separation_target * $dbu)}]
  foreach {first second} {0 1 0 2 1 2} {
    foreach one [lindex $regions $first] {
      foreach other [lindex $regions $second] {
        if {$one eq $other} {
          lappend bad "copies $first and $second share $one"
          continue
        }
        foreach a [[$block findRegion $one] getBoundaries] {
          foreach b [[$block findRegion $other] getBoundaries] {
            if {[$a xMax] + $separation > [$b xMin] && [$b xMax] + $separation > [$a xMin] \
              && [$a yMax] + $separation > [$b yMin] && [$b yMax] + $separation > [$a yMin]} {
              lappend bad "$one within $::region_separation_target um of $other"
            }
          }
        }
      }
    }
  }
  set counts [lmap list $regions {llength $list}]
  if {[lsearch $counts 0] >= 0} {
    lappend bad "regions by copy: $counts"
  }
  verdict regions $bad "copies 0, 1 and 2 in [join $counts {, }] regions of their own,\
 $::region_separation_target um apart"
}

# a register whose output, apart from scan, feeds only the data pin of one other register
proc synchronizer_first_stage {register mux} {
  if {[string match -nocase *sync* [$register getName]]} {
    return 1
  }
  set functional {}
  foreach entry [loads_through_buffers [[$register findITerm Q] getNet]] {
    set load [lindex $entry 0]
    if {[[$load getMTerm] getName] ne "SCD" && [$load getInst] ne $mux} {
      lappend functional $load
    }
  }
  return [expr {[llength $functional] == 1 && [is_register [[lindex $functional 0] getInst]] \
    && [[[lindex $functional 0] getMTerm] getName] eq "D"}]
}

if {[info exists ::env(PUFFIN_CHECK_CASE)]} {
  puts "applying $::env(PUFFIN_CHECK_CASE)"
  if {[catch {source $::env(PUFFIN_CHECK_CASE)} message]} {
    result case 0 $message
    finish
  }
}

if {[catch check_all message]} {
  result run 0 $message
}
finish
