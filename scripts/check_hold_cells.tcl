# Hold on the final layout in both modes at both corners, and the hold cells that it could do
# without. HOLD_DIR names the flow folder (routed.odb and final.spef), HOLD_REPORT the file to
# write. A cell fails where its removal alone, or the next smaller delay cell in its place, keeps
# every path through it at the hold margin at FF and SS in both modes, with setup held.
set corners {slow fast}
source flow/settings.tcl
source flow/libraries.tcl
source flow/hold_cells.tcl
source scripts/hold_class.tcl
source $::env(PNR_HOOKS)
set dir $::env(HOLD_DIR)
foreach file {routed.odb final.spef} {
  if {![file exists $dir/$file]} { error "check-hold-cells: $dir/$file is missing" }
}
read_db $dir/routed.odb
set ::clock_tree_built 1
define_mode_scenes
read_mode_constraints
read_parasitics $dir/final.spef

set lines {}
set faults {}

# endpoints under the margin
foreach scene $hold_scenes {
  set ends [find_timing_paths -scenes $scene -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max [expr {$routed_hold_margin - 1e-3}] -sort_by_slack]
  set worst [get_property [lindex [find_timing_paths -scenes $scene -path_delay min -sort_by_slack] 0] slack]
  lappend lines [format "worst hold %-10s %7.2f ps, %d endpoints under the margin of %.1f ps" [get_name $scene] $worst [llength $ends] \
    $routed_hold_margin]
  foreach end [lrange $ends 0 9] {
    lappend lines [format "  %7.2f %s" [get_property $end slack] [get_full_name [get_property $end endpoint]]]
  }
  if {[llength $ends]} { lappend faults "hold under the margin in [get_name $scene] ([llength $ends] of the endpoints)" }
}
foreach scene $setup_scenes {
  set worst [get_property [lindex [find_timing_paths -scenes $scene -path_delay max -sort_by_slack] 0] slack]
  lappend lines [format "worst setup %-9s %7.2f ps" [get_name $scene] $worst]
}

# cells that the paths do without
# Every trial is taken back, so the worst slacks must come out as they went in.
set before [lmap scene $hold_scenes { get_property [lindex [find_timing_paths -scenes $scene -path_delay min -sort_by_slack] 0] slack }]
unset_dont_use $delay_cells
set passing [trim_hold_cells 0]
set_dont_use $dont_use_cells
set after [lmap scene $hold_scenes { get_property [lindex [find_timing_paths -scenes $scene -path_delay min -sort_by_slack] 0] slack }]
foreach first $before last $after {
  if {abs($first - $last) > 0.01} { error "check-hold-cells: the layout's timing changed under the trials ($before, then $after)" }
}
set removals [llength [lsearch -all -index 1 $passing remove]]
lappend lines "$removals hold cells could go, and [expr {[llength $passing] - $removals}] could take the next smaller delay cell"
foreach change [lrange $passing 0 19] {
  lassign $change name action
  lappend lines "  $name ([get_property [get_cells $name] ref_name]): [expr {$action eq "remove" ? "removal" : $action}]"
}
if {[llength $passing]} { lappend faults "hold cells that their paths do without" }

lappend lines "" [hold_class_table [hold_cell_names]]
set out [open $::env(HOLD_REPORT) w]
puts $out "hold cells of $dir/routed.odb"
puts $out [join $lines \n]
puts $out "check-hold-cells: [expr {[llength $faults] ? "FAIL, [join $faults {, }]" : "PASS"}]"
close $out
puts [read [open $::env(HOLD_REPORT)]]
exit [expr {[llength $faults] > 0}]
