# Options and steps of the router beyond OpenROAD's, which the layout scripts call by these names.

# bounds of the clock tree, which the tree builder otherwise spends on timing
proc clock_tree_bounds {max_skew max_slew} {
  list -max_skew $max_skew -max_slew $max_slew
}

# repair on extracted wires after detailed routing, routing again what the repair changed
proc repair_routed {hold_margin rules} {
  repair_routed_timing -setup_margin 0 -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]
}
