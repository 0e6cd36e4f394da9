source [file join [file dirname [info script]] settings.tcl]

load_corners place
set block [ord::get_db_block]
set_thread_count $threads
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# tree
# The tree is built without the builder's own rules, since the trunks get theirs below.
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size \
  {*}[clock_tree_bounds $clock_max_skew] -apply_ndr none

# trunks: every clock net from the pads down to the last buffers above the registers
proc is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$iterm isClocked] || ([$master isBlock] && [[$iterm getMTerm] getSigType] eq "CLOCK")}]
}

set clock_gate_pattern sg13g2_*lgcp_*
create_ndr -name $trunk_rule -width *2 -spacing *2
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  # a net into or out of a clock gate is a trunk, even where the builder also hung registers on it
  set leaf 0
  set at_gate 0
  foreach iterm [$net getITerms] {
    if {[string match $clock_gate_pattern [[[$iterm getInst] getMaster] getName]]} {
      set at_gate 1
    } elseif {[$iterm isInputSignal] && [is_sink $iterm]} {
      set leaf 1
    }
  }
  if {!$leaf || $at_gate} {
    assign_ndr -ndr $trunk_rule -net [$net getName]
    incr trunks
  }
}
puts "cts: $trunks trunk nets on $trunk_rule"

# Room beside the buffers on trunks, so that the router reaches their pins at the trunks' width
# rather than with single-width taper.
set trunk_buffers {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne $trunk_rule} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$inst getName] ni $trunk_buffers} {
      lappend trunk_buffers [$inst getName]
    }
  }
}
set_placement_padding -instances [get_cells $trunk_buffers] -left $trunk_padding -right $trunk_padding
puts "cts: [llength $trunk_buffers] trunk buffers padded by $trunk_padding sites"

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(PUFFIN_SDC)
time_enable_budget
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

puts "cts: [delay_pad_inputs placement] delay cells before the bus pads"
detailed_placement
check_placement
estimate_parasitics -placement

# reports
set report [open $build_dir/cts.rpt w]
proc report_line {text} {
  puts $text
  puts $::report $text
}

foreach line [corner_slacks] {
  report_line $line
}
close $report
foreach corner {slow fast} {
  report_clock_latency -scenes $corner >> $build_dir/cts.rpt
}
report_clock_skew >> $build_dir/cts.rpt
report_cts -out_file $build_dir/cts_tree.rpt
report_checks -path_delay max -group_path_count 5 > $build_dir/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 >> $build_dir/cts_paths.rpt

save_stage cts
