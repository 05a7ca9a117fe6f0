set corners {slow fast}
source flow/settings.tcl
source flow/libraries.tcl
source $::env(PNR_HOOKS)
read_db $out/cts.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# clock wires
source flow/clock_leaves.tcl
space_clock_nets

# global route
# M2 loses half of its room to the pins of the cells and M3 a third; the upper layers keep a
# little for the vias that come down through them.
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# judged before the detailed route
# Overflow stops the run here, since detailed routing of a congested die does not converge.
if {[catch {global_route -guide_file $out/route.guide -congestion_report_file $out/congestion.rpt -verbose} message]} {
  write_db $out/global_route.odb
  error "global route failed: $message"
}
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min

# early clock leaves and repair on global routes
global_route -start_incremental
if {[pad_early_leaves]} {
  space_clock_nets
  detailed_placement
  estimate_parasitics -global_routing
}
repair_global_routes $setup_margin $route_repair_few_cells
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $out/global_route_timing.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out/global_route_hold.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# detailed route
detailed_route -output_drc $out/route_drc.rpt -verbose 1
puts "detailed route: [drt::detailed_route_num_drvs] violations"

# hold and setup on extracted wires
# All hold repair is done here, with the delay cells. Global-route estimates read hold up to 20 ps
# worse than extraction, so padding on them left most hold cells with 15 ps or more to spare. Slew
# and capacitance are repaired in a second round with the buffers back, since a delay cell as a
# repeater on the scan-enable tree gave a 1.7 ns slew.
with_hold_cells { repair_routed $routed_setup_margin $routed_hold_margin $platform/rcx_patterns.rules {hold} }
repair_routed $routed_setup_margin $routed_hold_margin $platform/rcx_patterns.rules {limits}
puts "detailed route: [drt::detailed_route_num_drvs] violations after repair"

# antennas
# The kit's technology LEF has no antenna rules, so this finds nothing on ASAP7.
check_antennas -report_file $out/antenna.rpt

# the repaired database, which the hold cell stage trims and fills
write_db $out/repaired.odb
