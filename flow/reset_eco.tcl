source [file join [file dirname [info script]] settings.tcl]

# Release 2.3 moves the bus strobe pin registers from the root reset to the late pin reset on the
# routed database of release 2.2. The buffers that feed only those registers are taken onto the
# nearest net of the pin reset's own tree, so that no cell is added, removed, moved or resized and
# only wires change.
load_corners reset_eco_start
add_test_modes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $threads
set rcx_rules [max_rc_rules]
set_routing_layers -signal $route_signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set report [open $build_dir/reset_eco.rpt w]
proc report_line {text} {
  puts $text
  puts $::report $text
}

proc report_slacks {step} {
  foreach line [corner_slacks] {
    report_line "$step $line"
  }
}

proc cell_list {} {
  set cells {}
  foreach inst [$::block getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

set cells_before [cell_list]
extract_for_timing $rcx_rules
report_slacks start

# registers on each reset
proc reset_pins {pattern} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set iterm [$inst findITerm RESET_B]
      if {$iterm ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

set strobe_pins [reset_pins {u_core.u_memsys.u_bus.u_strobe_pins.*}]
set pin_register_pins [reset_pins {u_core.u_memsys.u_bus.u_pins.*}]
if {[llength $strobe_pins] != 9 || [llength $pin_register_pins] != 288} {
  error "[llength $strobe_pins] strobe pin registers and [llength $pin_register_pins] other pin registers found,\
    not 9 and 288"
}
foreach iterm $strobe_pins {
  set strobe_register([[$iterm getInst] getName]) 1
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# a net whose loads are strobe registers and buffers that feed only strobe registers
proc strobe_only {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[info exists ::strobe_register([$inst getName])]} {
      continue
    }
    if {![is_buffer $inst] || ![strobe_only [[$inst getFirstOutput] getNet]]} {
      return 0
    }
  }
  return 1
}

# Each strobe register's reset is followed up its buffers to the first net that also feeds other
# cells. The input that takes the root reset from there is moved.
set moves {}
foreach iterm $strobe_pins {
  while 1 {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {![strobe_only $net] || $driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set iterm [[$driver getInst] findITerm A]
  }
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {![dict exists $moves $name]} {
    dict set moves $name $iterm
  }
}

# the leaf nets of the pin reset's tree, and their loads
proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set leaves {}
foreach iterm $pin_register_pins {
  set net [$iterm getNet]
  if {$net ni $leaves} {
    lappend leaves $net
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc span {from to} {
  return [expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / double($::dbu)}]
}

# each moved input joins the leaf whose driver stands nearest, below the fanout limit
set fanout_limit 8
set touched {}
global_route -start_incremental
dict for {name iterm} $moves {
  set place [centre [$iterm getInst]]
  set best ""
  set best_span 0.0
  foreach net $leaves {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [input_count $net] >= $fanout_limit} {
      continue
    }
    set distance [span [centre [$driver getInst]] $place]
    if {$best eq "" || $distance < $best_span} {
      set best $net
      set best_span $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the pin reset's tree has room for $name"
  }
  set old [$iterm getNet]
  lappend touched [$old getName] [$best getName]
  $iterm disconnect
  $iterm connect $best
  report_line [format "%s: from %s to %s, driven by %s %.1f um away, with %d loads now" $name [$old getName] \
    [$best getName] [[[$best getFirstOutput] getInst] getName] $best_span [input_count $best]]
}
if {![dict size $moves]} {
  error "no strobe register input to move"
}

# every strobe register now reaches a register of the pin reset's tree through buffers alone
proc reset_source {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set pins_source [reset_source [[lindex $pin_register_pins 0] getNet]]
foreach iterm $strobe_pins {
  if {[reset_source [$iterm getNet]] ne $pins_source} {
    error "[[$iterm getInst] getName] is not on the pin reset [$pins_source getName]"
  }
}
report_line "strobe pin registers on the pin reset [$pins_source getName]: [llength $strobe_pins]"

# routing of the touched nets
source [file join [file dirname [info script]] trunk_wires.tcl]
set narrow_before [narrow_trunks]
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
report_line "nets routed again: [llength [lsort -unique $touched]]"
global_route -end_incremental
detailed_route -output_drc $build_dir/reset_eco_drc.rpt {*}[metal_only_route_options]

# a net that the router left with a loop of wire is routed again alone, with its vias kept inside
# the pins on Metal1, as in release 1.2
for {set round 0} {$round < $eco_loop_rounds} {incr round} {
  set loops [wiring_loop_nets]
  report_line "nets with a loop of wire: [llength $loops] [join $loops {, }]"
  if {![llength $loops]} {
    break
  }
  foreach name $loops {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} {
      error "net $name of the wiring check is not in the database"
    }
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -output_drc $build_dir/reset_eco_drc.rpt -via_in_pin_bottom_layer Metal1 \
    -via_in_pin_top_layer Metal1 {*}[metal_only_route_options]
}

set narrow_new {}
foreach name [narrow_trunks] {
  if {$name ni $narrow_before} {
    lappend narrow_new $name
  }
}
report_line "clock nets with the trunk rule and new single-width wire: [llength $narrow_new] [join $narrow_new {, }]"

# the cells as they were
set cells_after [cell_list]
if {[lsort $cells_before] ne [lsort $cells_after]} {
  error "the reset ECO changed the cells"
}
report_line "cells unchanged: [llength $cells_after]"
report_line "router violations: [router_violations $build_dir/reset_eco_drc.rpt]"
report_line "antenna nets: [check_antennas -report_file $build_dir/reset_eco_antennas.rpt]"
report_line "wiring faults: [wiring_faults]"

# Extraction drops the router's patches, so the database is written first.
save_stage reset_eco
extract_for_timing $rcx_rules
report_slacks after
close $report
set strobe_resets [get_pins u_core.u_memsys.u_bus.u_strobe_pins.*/RESET_B]
report_checks -path_delay max -to $strobe_resets > $build_dir/reset_eco_paths.rpt
report_checks -path_delay min -to $strobe_resets >> $build_dir/reset_eco_paths.rpt
report_checks -path_delay max -group_path_count 5 >> $build_dir/reset_eco_paths.rpt
report_checks -path_delay min -group_path_count 5 >> $build_dir/reset_eco_paths.rpt
