set corners {slow fast}
source flow/settings.tcl
source flow/libraries.tcl
source flow/hold_cells.tcl
read_db $out/repaired.odb
set ::clock_tree_built 1
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
define_mode_scenes
read_mode_constraints

proc worst_setup_path {} {
  set worst ""
  foreach scene $::setup_scenes {
    set path [lindex [find_timing_paths -scenes $scene -path_delay max -sort_by_slack] 0]
    if {$path ne "" && ($worst eq "" || [get_property $path slack] < [get_property $worst slack])} { set worst $path }
  }
  return $worst
}

proc worst_setup {} {
  set path [worst_setup_path]
  expr {$path eq "" ? 1e30 : [get_property $path slack]}
}

# worst setup slack of the paths through a cell's outputs, in either mode
proc cell_slack {inst} {
  set slack 1e30
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} continue
    set pin [sta::find_pin [term_name $term]]
    if {$pin eq "NULL" || $pin eq ""} continue
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  return $slack
}

# SLVT cells of the logic that have an LVT twin of the same footprint
# The clock tree keeps its SLVT buffers, and fixed cells stay as they are.
proc recovery_candidates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![string match *_ASAP7_75t_SL [$master getName]]} continue
    if {[$inst isDoNotTouch] || [$inst getPlacementStatus] eq "FIRM"} continue
    set clocked 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {[$term isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clocked 1 }
    }
    if {$clocked} continue
    set twin [[ord::get_db] findMaster [string map {_ASAP7_75t_SL _ASAP7_75t_L} [$master getName]]]
    if {$twin eq "NULL"} continue
    lappend found [$inst getName]
  }
  return $found
}

# the cells of a path and every other load of its nets, whose input pins load the path's drivers
proc path_neighbours {path} {
  set block [ord::get_db_block]
  set cells {}
  foreach point [get_property $path points] {
    set pin_name [get_full_name [get_property $point pin]]
    set slash [string last / $pin_name]
    if {$slash < 0} continue
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} continue
    set term [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    foreach load [[$term getNet] getITerms] {
      dict set cells [[$load getInst] getName] 1
    }
  }
  dict keys $cells
}

proc swap_master {name flavour} {
  set inst [[ord::get_db_block] findInst $name]
  set master [[$inst getMaster] getName]
  set target [expr {$flavour eq "L" ? [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master] : [string map {_ASAP7_75t_L _ASAP7_75t_SL} $master]}]
  replace_cell $name $target
}

if {$power_recovery} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/power_recovery.spef
  read_parasitics $out/power_recovery.spef

  # The routed repair leaves setup a little under its own margin at a few ends, which the stage
  # then holds as they are.
  set target [expr {min($recovery_margin, [worst_setup])}]
  set candidates [recovery_candidates]
  set start_count [llength $candidates]
  puts [format "power recovery: %d SLVT cells of the logic, setup %.2f ps, target %.2f ps" $start_count [worst_setup] $target]

  # Cells with the most slack go first. After each step the swaps on every path that falls under
  # the target are taken back, those of the step first, and those cells keep SLVT.
  set swapped {}
  set kept {}
  foreach step $recovery_steps {
    set batch {}
    foreach name $candidates {
      if {[dict exists $swapped $name] || [dict exists $kept $name]} continue
      if {[cell_slack [[ord::get_db_block] findInst $name]] > $target + $step} {
        swap_master $name L
        dict set swapped $name 1
        lappend batch $name
      }
    }
    set undone 0
    while {[worst_setup] < $target} {
      set path [worst_setup_path]
      set near [path_neighbours $path]
      set back [lmap cell $near { expr {$cell in $batch && [dict exists $swapped $cell] ? $cell : [continue]} }]
      if {![llength $back]} {
        set back [lmap cell $near { expr {[dict exists $swapped $cell] ? $cell : [continue]} }]
      }
      if {![llength $back]} { error "power recovery: the worst path holds no swapped cell and is still under the target" }
      foreach cell $back {
        swap_master $cell SL
        dict unset swapped $cell
        dict set kept $cell 1
        incr undone
      }
    }
    puts [format "power recovery: step %s ps, %d swapped, %d taken back, %d LVT in all, setup %.2f ps" \
      $step [llength $batch] $undone [dict size $swapped] [worst_setup]]
  }
  file delete $out/power_recovery.spef
}

write_db $out/recovered.odb
