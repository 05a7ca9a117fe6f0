# VIEW=lef, or VIEW=slow or fast for the timing model of that corner alone: with both corners loaded,
# the fast model would take the slow clock-to-output.
set view $::env(VIEW)
if {$view ne "lef"} { set corners [list $view] }
source flow/settings.tcl
source flow/libraries.tcl
read_db $out/routed.odb

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_FILE)
} else {
  # the model's constraints leave out the driving cell of the clock port, which would be counted
  # into every arc
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_DIR)/views.sdc
  set_propagated_clock [all_clocks]
  read_spef $out/final.spef
  set name [file rootname [file tail $::env(HANDOFF_FILE)]]
  write_timing_model -library_name $name -cell_name $design $::env(HANDOFF_FILE)
}
