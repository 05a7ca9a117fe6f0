# Hold cells of a routed block by the endpoint that each serves, at the fast corner on extracted
# wires. HOLD_DIR names the flow folder (routed.odb and final.spef), HOLD_REPORT the file to write.
set corners {fast}
source flow/settings.tcl
source flow/libraries.tcl
source scripts/hold_class.tcl
set dir $::env(HOLD_DIR)
read_db $dir/routed.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
read_spef $dir/final.spef
read_constraints func
set_propagated_clock [all_clocks]

set names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} { lappend names [$inst getName] }
}

# report
set out [open $::env(HOLD_REPORT) w]
puts $out "hold cells of $dir/routed.odb at the fast corner, by the endpoint of the worst hold path through each"
puts $out [hold_class_table $names]
close $out
puts [read [open $::env(HOLD_REPORT)]]
