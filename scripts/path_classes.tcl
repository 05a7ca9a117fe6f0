source flow/settings.tcl
source flow/libraries.tcl
set stage $::env(CLASS_STAGE)
set dir $::env(CLASS_DIR)

# the stage's database, timed at SS
# Placement has ideal clocks and estimated wires, the tree stage propagated clocks on estimated
# wires, and the routed block its extracted wires.
switch $stage {
  placed {
    read_db $dir/placed.odb
    read_constraints func
    estimate_parasitics -placement
  }
  cts {
    read_db $dir/cts.odb
    set ::clock_tree_built 1
    read_constraints func
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
  }
  routed {
    read_db $dir/routed.odb
    read_spef $dir/final.spef
    set ::clock_tree_built 1
    read_constraints func
    set_propagated_clock [all_clocks]
  }
  default { error "CLASS_STAGE is placed, cts or routed, not $stage" }
}

# classes by endpoint, and by startpoint where one group of registers has two kinds of input
set memories [get_cells -filter "ref_name =~ fakeram*" *]
set stream_inputs [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tuser* s_axis_tlast m_axis_tready}]
set classes [list \
  "memory read to capture"       [list -from $memories] \
  "memory inputs"                [list -to $memories] \
  "key rows to transpose"        [list -to [get_cells u_score_array.u_transpose.*]] \
  "query broadcast"              [list -to [get_cells u_score_array.u_q_buffer.*]] \
  "score lanes"                  [list -to [get_cells u_score_array.g_lane*]] \
  "PV multiplier"                [list -to [get_cells u_pv_array.*product*]] \
  "PV accumulators"              [list -to [get_cells -filter "name !~ *product*" u_pv_array.*]] \
  "softmax convert and scale"    [list -to [get_cells {u_softmax.s1_* u_softmax.s2_* u_softmax.s3_* u_softmax.s4_* u_softmax.s5_*}]] \
  "softmax row max"              [list -to [get_cells u_softmax.row_max*]] \
  "softmax exp2 and interpolation" [list -to [get_cells {u_softmax.t1_* u_softmax.t2_* u_softmax.t3_* u_softmax.t4_* u_softmax.t5_*}]] \
  "softmax probability"          [list -to [get_cells u_softmax.prob*]] \
  "softmax FP32 row sum"         [list -to [get_cells u_softmax.sum*]] \
  "requant"                      [list -to [get_cells u_requant.*]] \
  "input stream ports"           [list -from $stream_inputs] \
  "output stream ports"          [list -to [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata* m_axis_tlast done error}]] \
  "control"                      [list -to [get_cells {u_layer_ctrl.* u_kv_wbuf.* u_axis_in.* u_axis_out.* u_corner_turn.*}]] \
  "whole block"                  {} \
]

# worst setup path of each class
set report [open $::env(CLASS_REPORT) w]
puts $report [format "%-32s %9s %9s  %s" class slack arrival "startpoint -> endpoint"]
foreach {class selection} $classes {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$selection]
  if {[llength $paths] == 0} { error "the class $class has no timed path" }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  set from [get_full_name [get_property $worst startpoint]]
  set to [get_full_name [get_property $worst endpoint]]
  puts $report [format "%-32s %9.1f %9.1f  %s -> %s" $class [get_property $worst slack] \
    [get_property $worst arrival] $from $to]
}
close $report
