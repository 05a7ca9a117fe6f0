set corners {slow fast}
source flow/settings.tcl
source flow/libraries.tcl
read_db $out/routed.odb
set ::clock_tree_built 1
foreach corner $corners {
  read_spef -corner $corner $out/final.spef
}
read_constraints func
set_propagated_clock [all_clocks]

# the patched cone: setup at the slow corner and hold at the fast one, through each of its nets
set report [open $out/eco_timing.txt w]
foreach net [lsort [lmap object [get_nets eco_*] { get_full_name $object }]] {
  foreach {delay corner} {max slow min fast} {
    set path [find_timing_paths -through [get_nets $net] -path_delay $delay -scenes $corner]
    if {$path eq ""} { error "no $delay path through $net" }
    set endpoint [get_full_name [get_property $path endpoint]]
    puts $report [format "%-28s %-4s %-4s slack %8.1f ps at %s" $net $corner $delay [get_property $path slack] $endpoint]
  }
}
close $report
with_output_to_variable paths {
  report_checks -through [get_nets eco_done_next_inverted] -path_delay max -scenes slow -format full_clock_expanded
  report_checks -through [get_nets eco_done_next_inverted] -path_delay min -scenes fast -format full_clock_expanded
}
set report [open $out/eco_timing.txt a]
puts $report $paths
close $report
