# Options and steps of the router beyond OpenROAD's, which the layout scripts call by these names.

# bounds of the clock tree, which the tree builder otherwise spends on timing
proc clock_tree_bounds {max_skew max_slew} {
  list -max_skew $max_skew -max_slew $max_slew
}

# setup repair on global routes; with few_cells, the router's steps that change a few cells at a
# time, each timed, in place of its sizing passes over the whole near-critical cone
proc repair_global_routes {setup_margin few_cells} {
  repair_timing -setup -setup_margin $setup_margin {*}[expr {$few_cells ? {-few_cells} : {}}]
}

# repair on extracted wires after detailed routing, routing again what the repair changed; setup is
# always repaired, hold and the slew and capacitance limits as the list asks
# With missed_hold, hold is repaired only at the ends under the margin, and nothing is kept in hand
# at the others.
proc repair_routed {setup_margin hold_margin rules {repairs {hold limits}}} {
  set options {}
  if {"missed_hold" in $repairs} { lappend options -hold_args -hold_missed_only }
  if {"hold" ni $repairs && "missed_hold" ni $repairs} { lappend options -skip_hold }
  if {"limits" ni $repairs} { lappend options -skip_design }
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] \
    {*}$options
}

# changes to the netlist that can be taken back, with their wires, parasitics and constraints
proc begin_changes {} {
  begin_trial
}

proc end_changes {keep} {
  end_trial [expr {$keep ? "-keep" : "-undo"}]
}
