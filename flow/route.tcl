source [file join [file dirname [info script]] settings.tcl]

load_corners cts
set block [ord::get_db_block]
set_thread_count $threads
set rcx_rules [max_rc_rules]
set_routing_layers -signal $route_signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set report [open $build_dir/route.rpt w]
proc report_line {text} {
  puts $text
  puts $::report $text
}

proc report_slacks {step} {
  foreach line [corner_slacks] {
    report_line "$step $line"
  }
}

# global route
global_route -congestion_report_file $build_dir/route_congestion.rpt
estimate_parasitics -global_routing
report_slacks global

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
report_line "delay cells before the bus pads: [delay_pad_inputs global_routing]"
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_slacks repaired

# antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
report_line "antenna nets after global route: [check_antennas]"

# detailed route
detailed_route -output_drc $build_dir/route_drc.rpt
report_line "router violations: [router_violations $build_dir/route_drc.rpt]"

# The repair on extracted wires is the next stage's round. The router's own repair here reran
# global routes over congestion, which gave up the trunks' double spacing on 21 clock nets, and
# a round of plain repairs with incremental routing keeps it.

# fill
filler_placement $fill_cells
global_connect
check_placement

# checks
report_line "router violations after fill: [router_violations $build_dir/route_drc.rpt]"
report_line "antenna nets: [check_antennas -report_file $build_dir/route_antennas.rpt]"
report_line "wiring faults: [wiring_faults]"

# Extraction drops the router's patches, so the database is written first.
save_stage route
extract_for_timing $rcx_rules
report_slacks extracted
close $report
report_checks -path_delay max -group_path_count 5 > $build_dir/route_paths.rpt
report_checks -path_delay min -group_path_count 5 >> $build_dir/route_paths.rpt
foreach corner {slow fast} {
  report_clock_latency -scenes $corner >> $build_dir/route.rpt
}
