set out $::env(PUFFIN_SYNTH)
set top $::env(PUFFIN_TOP)

# libraries: the standard cells give the units, the SRAM macros come last
foreach lib $::env(PUFFIN_LIBS) {
  read_liberty $lib
}
foreach lef $::env(PUFFIN_LEFS) {
  read_lef $lef
}
set_thread_count $::env(PUFFIN_THREADS)

# pads must never serve as buffers, scan flops arrive with the scan swap after the floorplan, and
# delay cells are left to hold repair
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_dlygate*}

# the triplicated copies (copy0_q, copy1_q, copy2_q) are equal from reset on, so they must be kept by
# policy before the design is linked, and no register may hold its complement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(PUFFIN_RTL)
link_design

# instantiated kit cells stay as placed, since a clock gate that the design holds open would otherwise go
set kit_cells {}
foreach cell [get_cells *] {
  if {[string match sg13g2_* [get_property $cell ref_name]]} {
    lappend kit_cells $cell
  }
}
if {[llength $kit_cells]} {
  set_dont_touch $kit_cells
}

read_sdc -read_dir /opt/signoff $::env(PUFFIN_SDC)

synthesize

# reports
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 4 > $out/paths.txt
report_cell_usage -flat > $out/cells.txt
write_register_record -flat $out/registers.tsv
write_netlist $out/$top.v

# cell counts
# logic is the figure that the planned size bounds: every cell but buffers and ties
set counts [dict create total 0 logic 0 buffers 0 ties 0 flops 0 macros 0 pads 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts total
  if {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[string match sg13g2_tie* $master]} {
    dict incr counts ties
  } else {
    dict incr counts logic
  }
  if {[get_property $cell is_macro]} {
    dict incr counts macros
  } elseif {[string match sg13g2_IOPad* $master]} {
    dict incr counts pads
  }
}
foreach cell [all_registers -cells] {
  if {![get_property $cell is_macro]} {
    dict incr counts flops
  }
}
set report [open $out/counts.txt w]
dict for {name value} $counts {
  puts $report "$name $value"
}
close $report
