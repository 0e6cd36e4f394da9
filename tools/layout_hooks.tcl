# laypnr's own steps, which the layout scripts in flow/ call by these names

# laypnr's tree builder spends skew on setup unless -max_skew bounds it
proc clock_tree_bounds {skew} {
  return [list -max_skew $skew]
}

# Repair on extracted wires, with its own rerouting and extraction. Its call of repair_design
# stops the run with an internal error (LPN-0009, an index out of range in buffer sites) on the
# routed design, whose only broken limits are the output pads' own, so it is left out.
proc repair_on_routes {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -skip_design \
    -extract_args [list -ext_model_file $rules]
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
