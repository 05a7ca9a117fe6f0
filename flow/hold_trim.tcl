set corners {slow fast}
source flow/settings.tcl
source flow/libraries.tcl
source flow/hold_cells.tcl
source $::env(PNR_HOOKS)
read_db $out/recovered.odb
set ::clock_tree_built 1
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
define_mode_scenes
read_mode_constraints

# the smaller delay cells stand in the same place, so each must fit in the row where the larger one
# stood, with the same pins
set previous ""
foreach name $delay_cells {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "delay cell $name has no LEF" }
  if {$previous ne ""} {
    if {[[$master getSite] getName] ne [[$previous getSite] getName] || [$master getHeight] != [$previous getHeight]
        || [$master getWidth] < [$previous getWidth]} {
      error "$name does not take the footprint of [$previous getName]"
    }
    foreach pin {A Y} {
      if {[$master findMTerm $pin] eq "NULL" || [$previous findMTerm $pin] eq "NULL"} { error "$name has no pin $pin" }
    }
  }
  set previous $master
}

proc hold_summary {label} {
  set masters {}
  foreach name [hold_cell_names] {
    dict incr masters [[[[ord::get_db_block] findInst $name] getMaster] getName]
  }
  set slacks [lmap scene $::hold_scenes {
    format %.2f [get_property [lindex [find_timing_paths -scenes $scene -path_delay min -sort_by_slack] 0] slack]
  }]
  set setup [lmap scene $::setup_scenes {
    format %.2f [get_property [lindex [find_timing_paths -scenes $scene -path_delay max -sort_by_slack] 0] slack]
  }]
  puts "$label: [llength [hold_cell_names]] hold cells ($masters), hold [lmap scene $::hold_scenes { get_name $scene }] $slacks,\
    setup [lmap scene $::setup_scenes { get_name $scene }] $setup"
}

proc extract_layout {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::out/hold_trim.spef
  read_parasitics $::out/hold_trim.spef
}

proc worst_hold {} {
  tcl::mathfunc::min {*}[lmap scene $::hold_scenes {
    get_property [lindex [find_timing_paths -scenes $scene -path_delay min -sort_by_slack] 0] slack
  }]
}

# only the nets whose pins changed lose their wires
proc reroute {nets} {
  set block [ord::get_db_block]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $::out/hold_trim_drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
  puts "hold cells: [llength $nets] nets rerouted, $violations violations"
  if {$violations > 0} { error "detailed route after the hold cell changes: $violations violations" }
}

proc worst_setup {} {
  tcl::mathfunc::min {*}[lmap scene $::setup_scenes {
    get_property [lindex [find_timing_paths -scenes $scene -path_delay max -sort_by_slack] 0] slack
  }]
}

# the layout as the routed repair left it
extract_layout
hold_summary "routed repair"
set start [clock seconds]

# hold misses that the repair leaves
# The repair pads a path at its end, and leaves it where a long path ends there too, as where the
# short input of an adder meets its carry chain. Such a path takes a delay cell on the input pin
# nearest its start whose setup slack carries the cell, a branch that the long paths don't pass.
set branch_cell HB1xp67_ASAP7_75t_L
set branch_setup_margin [expr {$routed_setup_margin + 50}]
proc add_hold_branches {} {
  set pins {}
  foreach path [find_timing_paths -scenes $::hold_scenes -path_delay min -slack_max $::routed_hold_margin \
      -group_path_count 100 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      if {[string first / $name] < 0 || [get_property $pin direction] ne "input"} continue
      if {[get_property $pin slack_max] < $::branch_setup_margin} continue
      if {$name ni $pins} { lappend pins $name }
      break
    }
  }
  if {![llength $pins]} { return 0 }

  global_route -start_incremental
  unset_dont_use $::delay_cells
  set touched {}
  foreach name $pins {
    lappend touched [get_full_name [get_nets -of_objects [get_pins $name]]]
    insert_buffer -buffer_cell $::branch_cell -load_pins [get_pins $name] -buffer_name hold_branch -net_name hold_branch
    lappend touched [get_full_name [get_nets -of_objects [get_pins $name]]]
    puts "hold branch: $::branch_cell before $name"
  }
  set_dont_use $::dont_use_cells

  # only the new cells move
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match hold_branch* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  global_connect
  reroute $touched
  extract_layout
  return [llength $pins]
}

# trim, reroute and time again until no change passes
# The kit's smaller delay cells are barred with the other thin cells, and are freed for the trim.
# A smaller cell is judged on the extracted wires of its nets, which are then routed anew, and a
# new route can be shorter, so a path can end a few ps under the margin after extraction. Hold
# repair then puts cells back at those ends alone, and the next pass judges them with the rest.
set added 0
set hold_trim_passes 8
for {set pass 1} {$pass <= $hold_trim_passes} {incr pass} {
  global_route -start_incremental
  unset_dont_use $delay_cells
  set touched [trim_hold_cells 1]
  set_dont_use $dont_use_cells
  if {![llength $touched]} {
    global_route -end_incremental
    if {[worst_hold] >= $routed_hold_margin} break
    set branches [add_hold_branches]
    if {!$branches} break
    hold_summary "pass $pass, $branches delay cells on branches"
    continue
  }
  hold_summary "pass $pass, trimmed"
  reroute $touched
  extract_layout
  hold_summary "pass $pass, trimmed and rerouted at [expr {[clock seconds] - $start}] s"

  if {[worst_hold] < $routed_hold_margin} {
    set before [llength [hold_cell_names]]
    with_hold_cells { repair_routed $routed_setup_margin $routed_hold_margin $platform/rcx_patterns.rules {missed_hold} }
    set added [expr {$added + [llength [hold_cell_names]] - $before}]
    extract_layout
    hold_summary "pass $pass, hold repaired"
  }
  if {[limit_violations] > 0 || [worst_setup] < $routed_setup_margin} {
    repair_routed $routed_setup_margin $routed_hold_margin $platform/rcx_patterns.rules {limits}
    extract_layout
    hold_summary "pass $pass, setup and limits repaired"
  }
}
if {$pass > $hold_trim_passes} { puts "hold cells: changes still passed after $hold_trim_passes passes" }
puts "hold cells: [expr {[clock seconds] - $start}] s, $added cells put back by hold repair"
if {[worst_hold] < $routed_hold_margin} { error "hold under the margin after the hold cell stage" }
file delete $out/hold_trim.spef

# fill every gap in the rows, beside the taps
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $out/routed.odb
write_def $out/final.def
write_verilog -remove_cells [concat $tap_cell $filler_cells] $out/final.v
