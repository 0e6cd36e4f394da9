source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(PUFFIN_VIEW_CORNER)
set views_dir $::env(PUFFIN_VIEWS)
set_thread_count $threads

# The fast corner is extracted at minimum RC, a copy of the nominal rules with every capacitance
# of the over, under and diagonal tables divided by the factor that the flow's maximum RC takes.
proc min_rc_rules {file} {
  global nominal_rcx_rules max_rc_factor
  set input [open $nominal_rcx_rules]
  set output [open $file w]
  set scale 0
  foreach line [split [read $input] \n] {
    if {[regexp {^Metal \d+ (\S+)} $line -> kind]} {
      set scale [expr {![string match RES* $kind]}]
    }
    if {$scale && [regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> distance coupling fringe resistance]
      && [string is double -strict $distance]} {
      set line [format "%s %.6g %.6g %s" $distance [expr {$coupling / $max_rc_factor}] \
        [expr {$fringe / $max_rc_factor}] $resistance]
    }
    puts $output $line
  }
  close $input
  close $output
  return $file
}

switch $::env(PUFFIN_VIEW_RC) {
  max {set rules [max_rc_rules]}
  nominal {set rules $nominal_rcx_rules}
  min {set rules [min_rc_rules $build_dir/rcx_min_rc.rules]}
}

foreach library $::env(PUFFIN_VIEW_LIBS) {
  read_liberty $library
}
read_db $build_dir/final.odb

# parasitics
set spef $views_dir/${top}_$corner.spef
extract_parasitics -ext_model_file $rules
write_spef $spef

# Timing model from the functional constraints with clocks propagated. The SPEF is read before
# the constraints, so that clock arrivals in them see the wires, and again after them, because a
# load that they set is timed only from the next read on.
read_spef $spef
set ::clock_tree_built 1
read_sdc $constraints_dir/puffin_func.sdc
set_propagated_clock [all_clocks]
read_spef $spef
report_parasitic_annotation
write_timing_model -library_name ${top}_$corner $views_dir/${top}_$corner.lib
