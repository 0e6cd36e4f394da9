source [file join [file dirname [info script]] settings.tcl]

# Sign-off's parasitics, where a folder of them is given, belong to the final database that it
# judged, so the round then starts from that database and needs no margin for the extraction.
# Otherwise it starts from the routed one, on this flow's own extraction.
set parasitics [expr {[info exists ::env(PUFFIN_ECO_PARASITICS)] ? $::env(PUFFIN_ECO_PARASITICS) : ""}]
if {$parasitics eq ""} {
  load_corners route
  add_test_modes
  set rcx_rules [max_rc_rules]
  extract_for_timing $rcx_rules
  set eco_setup_margin $routed_setup_margin
  set eco_hold_margin $routed_hold_margin
} else {
  load_corners final
  add_test_modes
  set rcx_rules [max_rc_rules]
  foreach scene [sta::scenes] {
    set corner [expr {[string match *slow [$scene name]] ? $slow_corner : $fast_corner}]
    read_spef -corner [$scene name] $parasitics/$corner.spef
  }
  set eco_setup_margin 0.0
  set eco_hold_margin $hold_margin
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $threads
set_routing_layers -signal $route_signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set report [open $build_dir/eco.rpt w]
proc report_line {text} {
  puts $text
  puts $::report $text
}

proc report_state {step} {
  foreach line [corner_slacks] {
    report_line "$step $line"
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build_dir/eco_limits.rpt
  set channel [open $::build_dir/eco_limits.rpt]
  set limits [regexp -all -line {^(?!\S+/pad ).*VIOLATED} [read $channel]]
  close $channel
  report_line "$step limits broken off the pads: $limits"
}

report_line "parasitics [expr {$parasitics eq "" ? "extracted" : "read from $parasitics"}]"
report_state before

# repair round on the routed design, timed on those parasitics in every mode
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
repair_design -slew_margin $design_margin -cap_margin $design_margin
report_line "delay cells before the bus pads: [delay_pad_inputs none]"
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/eco_drc.rpt
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_route -output_drc $build_dir/eco_drc.rpt

# On a short net, such as a clock gate's output into the first buffer of its tree, the router can
# take the whole wire as a pin's taper and lay it at single width. Such nets lose their wires and
# are routed again on their own, up to five times. Layout L2 left one such trunk, and in layout L3
# two rounds widened it and five tree nets below the gates. In layouts L6 to L9 tree nets kept
# single-width Metal2 of up to 15.7 um away from any pin in every round, in a cluster of clock
# buffers whose other nets took the room, and neither routing them first nor another seed of the
# router widened them. So the nets with wire on the same layer within 2 um of a narrow segment lose
# their wires too, and the narrow nets are routed first.
source [file join [file dirname [info script]] trunk_wires.tcl]
for {set round 0} {$round < $eco_trunk_rounds} {incr round} {
  set narrow [narrow_trunks]
  report_line "trunks with single-width wire beyond a taper: [llength $narrow] [join $narrow {, }]"
  if {![llength $narrow]} {
    break
  }
  set segments {}
  foreach name $narrow {
    lappend segments {*}[narrow_segments [$block findNet $name]]
  }
  set beside [nets_beside $segments [expr {round($trunk_reroute_reach * $dbu)}]]
  report_line "nets routed again beside them: [llength $beside]"
  foreach name [lsort -unique [concat $narrow $beside]] {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  detailed_route -output_drc $build_dir/eco_drc.rpt -first_nets $narrow
}

# The router can lay Metal1 along a bar of a pin's own shape, which the wiring check counts as a
# loop (layout L8, on two repair nets). As in the metal-only ECO, such a net is routed again alone
# with its vias kept inside the pins on Metal1, and the round is repeated for any neighbour that
# this moves.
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
  detailed_route -output_drc $build_dir/eco_drc.rpt -via_in_pin_bottom_layer Metal1 \
    -via_in_pin_top_layer Metal1 -first_nets $loops
}
filler_placement $fill_cells
global_connect
check_placement

# checks
report_line "router violations: [router_violations $build_dir/eco_drc.rpt]"
report_line "antenna nets: [check_antennas -report_file $build_dir/eco_antennas.rpt]"
report_line "wiring faults: [wiring_faults]"

# Extraction drops the router's patches, so the database is written first.
save_stage eco
extract_for_timing $rcx_rules
report_state after
close $report
