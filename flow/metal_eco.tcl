source [file join [file dirname [info script]] settings.tcl]

# Release 1.2 changes the routed database of release 1.1 in its metal and via layers only. No cell
# is added, removed, moved or resized, and the filler cells stay where they are.
load_corners metal_eco_start
add_test_modes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set_thread_count $threads
set rcx_rules [max_rc_rules]
set_routing_layers -signal $route_signal_layers -clock $clock_layers
# antennas are mended with metal jumpers alone, since a diode is a new cell
set_dont_use [concat $dont_use $antenna_diode]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set report [open $build_dir/metal_eco.rpt w]
proc report_line {text} {
  puts $text
  puts $::report $text
}

proc report_slacks {step} {
  foreach line [corner_slacks] {
    report_line "$step $line"
  }
}

set cells_before {}
foreach inst [$block getInsts] {
  lappend cells_before [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

extract_for_timing $rcx_rules
report_slacks start
global_route -start_incremental
set touched {}

# supply grid
source [file join [file dirname [info script]] grid_patch.tcl]
report_line "grid patch: $stacks rail ends fed, $fitted of them beside a clock trunk, $kept_out left as they were,\
  [llength $halo_straps] straps added in the halos"
lappend touched {*}[dict keys $rerouted]

# scan chains, traced from the data pads through buffers, delay cells and inverters
proc pad_pin_net {port pin} {
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getInst] isPad]} {
      return [[[$iterm getInst] findITerm $pin] getNet]
    }
  }
  error "port $port has no pad"
}

proc is_scan_path_cell {inst} {
  return [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the one scan input or output mux pin that a net reaches, with the inversions on the way
proc next_hop {net} {
  set found {}
  set queue [list [list $net 0 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parity depth
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "A1" && [regexp {u_scan_mux_[0-9]+$} [$load getName]])} {
        lappend found [list $iterm $parity]
      } elseif {[is_scan_path_cell $load] && $depth < 64} {
        set inverts [string match sg13g2_inv* [[$load getMaster] getName]]
        lappend queue [list [[$load getFirstOutput] getNet] [expr {$parity ^ $inverts}] [expr {$depth + 1}]]
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan net [$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# hops of a chain: the scan input pin, the inversions, where the net that drives it starts and
# where it ends
proc trace_chain {chain} {
  set net [pad_pin_net bus_data\[$chain\] p2c]
  set hops {}
  while 1 {
    lassign [next_hop $net] iterm parity
    set source [centre [[[$iterm getNet] getFirstOutput] getInst]]
    lappend hops [list $iterm $parity $source [centre [$iterm getInst]]]
    if {[[$iterm getMTerm] getName] ne "SCD"} {
      return $hops
    }
    set net [[[$iterm getInst] findITerm Q] getNet]
  }
}

proc span {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# A run of registers moves from one chain into another where both pass close by. Three scan inputs
# take each other's nets: the run's first register takes the net of the receiving chain's register
# that will precede it, the register after the run takes the net of the register before the run,
# and the receiving chain's next register takes the run's last net. Hold buffers stay on their
# nets, and no chain changes its first or last register. The run's inversions and those of its last
# net must be even, so that no chain inverts its data.
proc move_candidates {from into count} {
  set giving [trace_chain $from]
  set taking [trace_chain $into]
  set reach [expr {round($::scan_move_reach * $::dbu)}]
  set bin [expr {2 * $reach}]
  set bins [dict create]
  for {set index 1} {$index < [llength $taking] - 1} {incr index} {
    lassign [lindex $taking $index] iterm parity source
    dict lappend bins "[expr {[lindex $source 0] / $bin}] [expr {[lindex $source 1] / $bin}]" $index
  }
  set candidates {}
  for {set first 1} {$first + $count < [llength $giving] - 1} {incr first} {
    lassign [lindex $giving $first] first_iterm first_parity first_source first_sink
    lassign [lindex $giving [expr {$first + $count}]] after_iterm after_parity after_source after_sink
    set bridge [span $first_source $after_sink]
    if {$bridge > $reach} {
      continue
    }
    set inversions $after_parity
    for {set index [expr {$first + 1}]} {$index < $first + $count} {incr index} {
      set inversions [expr {$inversions ^ [lindex $giving $index 1]}]
    }
    if {$inversions} {
      continue
    }
    lassign $first_sink x y
    for {set column [expr {$x / $bin - 1}]} {$column <= $x / $bin + 1} {incr column} {
      for {set row [expr {$y / $bin - 1}]} {$row <= $y / $bin + 1} {incr row} {
        if {![dict exists $bins "$column $row"]} {
          continue
        }
        foreach index [dict get $bins "$column $row"] {
          lassign [lindex $taking $index] iterm parity source sink
          set entry [span $source $first_sink]
          set exit [span $after_source $sink]
          if {$entry > $reach || $exit > $reach} {
            continue
          }
          set longest [expr {max($bridge, $entry, $exit)}]
          lappend candidates [list $longest [expr {$bridge + $entry + $exit}] $first_iterm $after_iterm $iterm]
        }
      }
    }
  }
  return [lsort -integer -index 0 [lsort -integer -index 1 $candidates]]
}

proc reconnect {iterm net} {
  lappend ::touched [[$iterm getNet] getName] [$net getName]
  $iterm disconnect
  $iterm connect $net
}

proc swap_scan_nets {first after entry} {
  set first_net [$first getNet]
  set after_net [$after getNet]
  set entry_net [$entry getNet]
  reconnect $first $entry_net
  reconnect $after $first_net
  reconnect $entry $after_net
  return [list $first_net $after_net $entry_net]
}

proc worst_test_slack {pins delay} {
  set worst 1e9
  foreach pin $pins {
    foreach path [find_timing_paths -to [get_pins $pin] -path_delay $delay \
      -scenes {shift_slow shift_fast capture_slow capture_fast} -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# Each move is timed at once on estimated wires, in the shift and capture modes, and taken back
# unless the three new scan paths meet hold with margin. A new scan path may take no cell, so a move
# that would need a hold buffer is left for the next layout with all layers.
estimate_parasitics -placement
set chain_lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chain_lengths [expr {[llength [trace_chain $chain]] - 1}]
}
report_line "scan chains before: [join $chain_lengths { / }]"

# Balanced lengths differ by one at most. The surplus of the chains up to each boundary crosses it,
# so runs move only between neighbouring chains, which lie side by side as bands of the core.
set total [tcl::mathop::+ {*}$chain_lengths]
set surplus 0
set scan_moves {}
for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
  set target [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
  set surplus [expr {$surplus + [lindex $chain_lengths $chain] - $target}]
  if {$surplus > 0} {
    lappend scan_moves [list $chain [expr {$chain + 1}] $surplus]
  } elseif {$surplus < 0} {
    lappend scan_moves [list [expr {$chain + 1}] $chain [expr {-$surplus}]]
  }
}
set scan_moves [lsort -integer -index 0 -decreasing $scan_moves]
foreach move $scan_moves {
  lassign $move from into count
  set tried 0
  set moved 0
  foreach candidate [move_candidates $from $into $count] {
    lassign $candidate longest total first after entry
    set pins [lmap iterm [list $first $after $entry] {string cat [[$iterm getInst] getName] / SCD}]
    set nets [swap_scan_nets $first $after $entry]
    estimate_parasitics -placement
    set hold [worst_test_slack $pins min]
    set setup [worst_test_slack $pins max]
    incr tried
    if {$hold >= $scan_move_hold_margin && $setup >= 0} {
      report_line [format "scan: %d registers from chain %d into chain %d from %s on, wires up to %.0f um, hold %.3f ns, setup %.3f ns" \
        $count $from $into [[$first getInst] getName] [expr {double($longest) / $dbu}] $hold $setup]
      set moved 1
      break
    }
    lassign $nets first_net after_net entry_net
    reconnect $first $first_net
    reconnect $after $after_net
    reconnect $entry $entry_net
    if {$tried >= $scan_move_tries} {
      break
    }
  }
  if {!$moved} {
    report_line "scan: no move of $count registers from chain $from into chain $into met hold in $tried tries"
  }
}

set chain_file [open $build_dir/metal_eco_chains.txt w]
set chain_lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set hops [trace_chain $chain]
  foreach hop [lrange $hops 0 end-1] {
    puts $chain_file "$chain [[[lindex $hop 0] getInst] getName]"
  }
  lappend chain_lengths [expr {[llength $hops] - 1}]
}
close $chain_file
report_line "scan chains after: [join $chain_lengths { / }]"

# routing of every touched net; the grid patch has taken the wires of its own nets already
source [file join [file dirname [info script]] trunk_wires.tcl]
set narrow_before [narrow_trunks]
set unrouted [dict size $rerouted]
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
report_line "nets routed again: $unrouted"
report_line "clock nets with the trunk rule and single-width wire beyond a taper in the release:\
  [llength $narrow_before] [join $narrow_before {, }]"
global_route -end_incremental
detailed_route -output_drc $build_dir/metal_eco_drc.rpt {*}[metal_only_route_options]

# The router can lay Metal1 along a bar of a pin's own shape, which the wiring check counts as a
# loop (release 1.1, on eco_tree_net_22). Such a net is routed again alone with its vias kept
# inside the pins on Metal1, which leaves no loop on it, and the round is repeated for any
# neighbour that this moves.
for {set round 0} {$round < $eco_loop_rounds} {incr round} {
  set loops [wiring_loop_nets]
  report_line "nets with a loop of wire: [llength $loops] [join $loops {, }]"
  if {![llength $loops]} {
    break
  }
  foreach name $loops {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "net $name of the wiring check is not in the database"
    }
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -output_drc $build_dir/metal_eco_drc.rpt -via_in_pin_bottom_layer Metal1 \
    -via_in_pin_top_layer Metal1 {*}[metal_only_route_options]
}

# A clock net with the trunk rule that the router left with new single-width wire is routed again
# on its own, up to three times. The release's own narrow nets are left as they are, since routing
# them again did not widen them in release 1.1.
for {set round 0} {$round < $eco_trunk_rounds} {incr round} {
  set narrow {}
  foreach name [narrow_trunks] {
    if {$name ni $narrow_before} {
      lappend narrow $name
    }
  }
  report_line "clock nets with the trunk rule and new single-width wire beyond a taper: [llength $narrow] [join $narrow {, }]"
  if {![llength $narrow]} {
    break
  }
  foreach name $narrow {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  detailed_route -output_drc $build_dir/metal_eco_drc.rpt {*}[metal_only_route_options]
}

# the cells as they were
set cells_after {}
foreach inst [$block getInsts] {
  lappend cells_after [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
foreach cell $cells_before {
  set before_cells($cell) 1
}
set changed {}
foreach cell $cells_after {
  if {![info exists before_cells($cell)]} {
    lappend changed $cell
  }
  unset -nocomplain before_cells($cell)
}
if {[llength $changed] || [array size before_cells]} {
  error "the metal ECO changed the cells: [llength $changed] new or changed, such as [lindex $changed 0],\
    and [array size before_cells] gone or changed, such as [lindex [array names before_cells] 0]"
}
report_line "cells unchanged: [llength $cells_after]"
report_line "router violations: [router_violations $build_dir/metal_eco_drc.rpt]"
report_line "antenna nets: [check_antennas -report_file $build_dir/metal_eco_antennas.rpt]"
report_line "wiring faults: [wiring_faults]"

# Extraction drops the router's patches, so the database is written first.
save_stage metal_eco
extract_for_timing $rcx_rules
report_slacks after
close $report
report_checks -path_delay max -group_path_count 5 > $build_dir/metal_eco_paths.rpt
report_checks -path_delay min -group_path_count 5 >> $build_dir/metal_eco_paths.rpt
