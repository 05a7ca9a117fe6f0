# VIEW=lef, slow or fast for the timing model of that corner alone, or func or shift for the
# constraints of that mode. With both corners loaded, the fast model would take the slow
# clock-to-output, so each model has a session of its own.
set view $::env(VIEW)
if {$view in {slow fast}} { set corners [list $view] }
if {$view in {func shift}} { set corners {slow fast} }
source flow/settings.tcl
source flow/libraries.tcl
read_db $out/routed.odb
set file $::env(HANDOFF_FILE)

# The committed copies under views/ must equal the built ones, so the view's first line names the
# make command in place of the writer's own stamp.
proc stamp_view {written file comment} {
  set in [open $written]
  gets $in
  set view [open $file w]
  puts $view $comment
  fcopy $in $view
  close $in
  close $view
  file delete $written
}

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $file.written
  stamp_view $file.written $file "# Generated from the final layout by make views; do not edit."
}

if {$view in {slow fast}} {
  # the model's constraints leave out the driving cells, which would be counted into every arc
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_DIR)/views.sdc
  set_propagated_clock [all_clocks]

  # scan_en is held at 0 in the functional mode, which would leave it without arcs. Its setup and
  # hold arcs hold for the shift mode too, since they don't depend on the period.
  unset_case_analysis [get_ports scan_en]
  read_spef $out/final.spef
  set name [file rootname [file tail $file]]
  write_timing_model -library_name $name -cell_name $design $file.written
  stamp_view $file.written $file "/* Generated from the final layout by make views; do not edit. */"
}

if {$view in {func shift}} {
  # parasitics before the constraints, since the port budgets count from the extracted tree
  foreach corner $corners {
    read_spef -corner $corner $out/final.spef
  }
  set ::clock_tree_built 1
  read_constraints $view
  set_propagated_clock [all_clocks]
  write_sdc $file
}
