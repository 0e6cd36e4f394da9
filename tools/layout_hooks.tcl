# laypnr's own steps, which the layout scripts in flow/ call by these names

# laypnr's tree builder spends skew on setup unless -max_skew bounds it
proc clock_tree_bounds {skew} {
  return [list -max_skew $skew]
}

# opens, dead ends and rings of the wiring by metal alone
proc wiring_faults {} {
  return [check_wiring]
}

# extraction that the timer and the power analysis read at once; without -for_timing, laypnr
# keeps it for write_spef only
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# the same over nets whose wires do not reach every pin
proc extract_for_timing_past_faults {rules} {
  extract_parasitics -for_timing -ext_model_file $rules -allow_connection_faults
}

# detailed routing options for a metal-only change: antennas are cured by metal bridges alone
proc metal_only_route_options {} {
  return [list -bridge_antennas]
}

# nets that the wiring check finds with a ring of wire
proc wiring_loop_nets {} {
  set text ""
  sta::with_output_to_variable text {
    check_wiring -verbose
  }
  set nets {}
  foreach {line name} [regexp -all -inline -line {^Loop (\S+) } $text] {
    lappend nets $name
  }
  return [lsort -unique $nets]
}
