source [file join [file dirname [info script]] settings.tcl]

load_corners $::env(PUFFIN_FINAL_FROM)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $threads
set rcx_rules [max_rc_rules]

set report [open $build_dir/final.rpt w]
proc report_line {text} {
  puts $text
  puts $::report $text
}

# area, fill and macros apart
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && [lsearch -exact $fill_cells [$master getName]] < 0} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
report_line [format "cells %d, %.1f um2, macros %.1f um2, core %.1f um2, utilization %.2f %%" $cells \
  $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# checks of the routed design
check_placement
report_line "router violations: [router_violations $build_dir/final_drc.rpt]"
report_line "antenna nets: [check_antennas -report_file $build_dir/final_antennas.rpt]"
report_line "wiring faults: [wiring_faults]"

# Extraction drops the router's patches, so the database and DEF are written first.
save_stage final

# timing on extracted wires
extract_for_timing $rcx_rules
foreach line [corner_slacks] {
  report_line $line
}
close $report
foreach corner {slow fast} {
  report_clock_latency -scenes $corner >> $build_dir/final.rpt
}
report_clock_skew >> $build_dir/final.rpt
report_checks -path_delay max -group_path_count 5 > $build_dir/final_paths.rpt
report_checks -path_delay min -group_path_count 5 >> $build_dir/final_paths.rpt
