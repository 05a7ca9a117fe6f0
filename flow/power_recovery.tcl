set corners {slow fast}
source flow/settings.tcl
source flow/libraries.tcl
source flow/hold_cells.tcl
source $::env(PNR_HOOKS)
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

if {$power_recovery || $recovery_sizing} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/power_recovery.spef
  read_parasitics $out/power_recovery.spef

  # The routed repair leaves setup a little under its own margin at a few ends, which the stage
  # then holds as they are.
  set target [expr {min($recovery_margin, [worst_setup])}]
}

if {$power_recovery} {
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
}

# downsizing
# A smaller cell is narrower and its pins move, so each step and each round of take-backs is
# legalized, the nets of its cells are routed again and the layout is extracted before timing is
# read again.
if {$recovery_sizing} {
  set block [ord::get_db_block]
  sta::make_equiv_cells [get_libs *]

  # the next smaller drive of the same function and threshold, or none
  proc drive_of {name} {
    if {![regexp {^(.*?)x(\d+)(p\d+)?[a-zA-Z]*_ASAP7_75t_(\w+)$} $name -> base whole fraction flavour]} { return {} }
    list $base [expr {$whole + ($fraction eq "" ? 0 : "0.[string range $fraction 1 end]")}] $flavour
  }
  proc smaller_drive {master} {
    if {[dict exists $::smaller $master]} { return [dict get $::smaller $master] }
    set best ""
    set drive [drive_of $master]
    set cell [lindex [get_lib_cells */$master] 0]
    if {[llength $drive] && $cell ne ""} {
      lassign $drive base strength flavour
      set area [get_property $cell area]
      set best_drive 0
      foreach other [sta::find_equiv_cells $cell] {
        set name [get_name $other]
        lassign [drive_of $name] other_base other_strength other_flavour
        if {$other_base ne $base || $other_flavour ne $flavour || [get_property $other dont_use]} continue
        if {$other_strength >= $strength || [get_property $other area] >= $area} continue
        if {$other_strength > $best_drive} {
          set best $name
          set best_drive $other_strength
        }
      }
    }
    dict set ::smaller $master $best
    return $best
  }
  set smaller {}

  # the scan-enable tree: buffers and inverters from the port on
  set scan_tree {}
  set nets [list [[$block findBTerm scan_en] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [dict exists $scan_tree [$inst getName]]} continue
      dict set scan_tree [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }

  # Clock gates keep their size. Registers may take a smaller drive, since their clock pins load the
  # routed tree alike at every drive (0.45 to 0.47 fF). Cells without a timed path in either mode
  # have no slack to judge. A driver of a hold cell or of a memory pin keeps its size too: the hold
  # cell stage that follows takes out hold cells that shield a long wire, and a smaller driver then
  # left 15 memory inputs over the slew limit.
  proc sizing_candidates {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      set name [$inst getName]
      if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
      if {[string match hold* $name] || [string match spare_* $name] || [dict exists $::scan_tree $name]} continue
      if {[smaller_drive [$master getName]] eq ""} continue
      set cell [lindex [get_lib_cells */[$master getName]] 0]
      if {[get_property $cell is_clock_gate]} continue
      set register [get_property $cell is_sequential]
      set skip 0
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getBTermCount] > 0} { set skip 1 }
        if {[$net getSigType] eq "CLOCK" && !($register && [$term isInputSignal] && [[$term getMTerm] getName] eq "CLK")} { set skip 1 }
        if {[$term isOutputSignal]} {
          foreach load [$net getITerms] {
            if {[string match hold* [[$load getInst] getName]] || [[[$load getInst] getMaster] isBlock]} { set skip 1 }
          }
        }
      }
      if {$skip || [cell_slack $inst] >= 1e29} continue
      lappend found $name
    }
    return $found
  }

  # pins over their slew, load or fanout limits at either corner in either mode
  proc limit_pins {} {
    with_output_to_variable text { report_check_types -scenes [get_scenes] -max_slew -max_capacitance -max_fanout -violators -digits 4 }
    set pins {}
    foreach line [split $text \n] {
      if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} { dict set pins $pin 1 }
    }
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
    if {$count > 0 && ![dict size $pins]} { error "power recovery: $count limit violations, none read from the report" }
    dict keys $pins
  }

  # sized cells whose change a failing pin can see: the driver of its net, or the drivers of that
  # driver's inputs
  proc limit_suspects {pin_name} {
    set block [ord::get_db_block]
    set slash [string last / $pin_name]
    if {$slash < 0} {
      set term [$block findBTerm $pin_name]
    } else {
      set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$slash - 1}]]]]
      set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]}]
    }
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "power recovery: no pin $pin_name in the database" }
    set driver [[$term getNet] getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    if {[dict exists $::sized [$inst getName]]} { return [list [$inst getName]] }
    set found {}
    foreach term [$inst getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
      set upstream [[$term getNet] getFirstOutput]
      if {$upstream ne "NULL" && [dict exists $::sized [[$upstream getInst] getName]]} { lappend found [[$upstream getInst] getName] }
    }
    return $found
  }

  # A smaller driver on a side input of a path's cell slows that cell's output slew, and with it the
  # rest of the path, so the drivers of every input of the path's cells count too.
  proc sizing_neighbours {path} {
    set block [ord::get_db_block]
    set cells {}
    foreach cell [path_neighbours $path] { dict set cells $cell 1 }
    foreach point [get_property $path points] {
      set pin_name [get_full_name [get_property $point pin]]
      set slash [string last / $pin_name]
      if {$slash < 0} continue
      set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} continue
      foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
        set driver [[$term getNet] getFirstOutput]
        if {$driver ne "NULL"} { dict set cells [[$driver getInst] getName] 1 }
      }
    }
    dict keys $cells
  }

  # legalize, route the touched nets again and extract
  proc relayout {names} {
    set block [ord::get_db_block]
    set places {}
    foreach inst [$block getInsts] { dict set places [$inst getName] [$inst getLocation] }
    detailed_placement
    set moved {}
    foreach inst [$block getInsts] {
      if {[$inst getLocation] ne [dict get $places [$inst getName]]} { lappend moved [$inst getName] }
    }
    set nets {}
    foreach name [concat $names $moved] {
      foreach term [[$block findInst $name] getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
      }
    }
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $::out/power_recovery_drc.rpt -verbose 1
    set violations [drt::detailed_route_num_drvs]
    puts "power recovery: [llength $names] cells resized, [llength $moved] moved, [dict size $nets] nets routed again, $violations violations"
    if {$violations > 0} { error "power recovery: detailed route after the size changes left $violations violations" }
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::out/power_recovery.spef
    read_parasitics $::out/power_recovery.spef
  }

  # pins over a limit before the changes stay as they are
  set limits_before {}
  foreach pin [limit_pins] { dict set limits_before $pin 1 }
  set candidates [sizing_candidates]
  puts [format "power recovery: %d cells of the logic with a smaller drive, setup %.2f ps, target %.2f ps, %d pins over a limit" \
    [llength $candidates] [worst_setup] $target [dict size $limits_before]]

  # sizes of each cell before each change, the latest last
  set sized {}
  set fixed {}
  foreach step $sizing_steps {
    global_route -start_incremental
    set batch {}
    foreach name $candidates {
      if {[dict exists $fixed $name]} continue
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      set next [smaller_drive $master]
      if {$next eq "" || [cell_slack $inst] <= $target + $step} continue
      if {![replace_cell $name $next]} { error "power recovery: $name does not take $next" }
      dict lappend sized $name $master
      lappend batch $name
    }
    relayout $batch

    # take-backs, each round laid out again before timing is read
    set round 0
    set undone 0
    set repaired 0
    while 1 {
      set back {}
      set beside 0
      set repairs {}
      foreach scene $setup_scenes {
        foreach path [find_timing_paths -scenes $scene -path_delay max -slack_max [expr {$target - 0.001}] -group_path_count 100000 -endpoint_path_count 1] {
          set near [sizing_neighbours $path]
          set cells [lmap cell $near { expr {$cell in $batch && [dict exists $sized $cell] ? $cell : [continue]} }]
          if {![llength $cells]} {
            set cells [lmap cell $near { expr {[dict exists $sized $cell] ? $cell : [continue]} }]
          }
          if {![llength $cells]} {
            incr beside
            puts [format "power recovery: %s to %s at %.2f ps holds no resized cell" \
              [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [get_property $path slack]]
            continue
          }
          foreach cell $cells { dict set back $cell 1 }
        }
      }
      foreach pin [limit_pins] {
        if {[dict exists $limits_before $pin]} continue
        set cells [limit_suspects $pin]
        if {![llength $cells]} {
          incr beside
          set repairs limits
          puts "power recovery: $pin is over its limit and no resized cell drives it"
          continue
        }
        foreach cell $cells { dict set back $cell 1 }
      }
      # A path or pin that holds no resized cell lost its margin to the new wires of its neighbours,
      # which the router may move to make way. Once no take-back is left, the routed repair mends it,
      # as it does after the hold cell changes; a cell that it changes keeps its new size.
      if {![dict size $back] && $beside} {
        incr round
        if {$round > $sizing_rounds} { error "power recovery: setup still under the target after $sizing_rounds rounds" }
        set masters {}
        foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
        repair_routed $target $routed_hold_margin $platform/rcx_patterns.rules $repairs
        set changed 0
        foreach inst [$block getInsts] {
          set name [$inst getName]
          if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
          incr changed
          if {[dict exists $sized $name]} {
            dict unset sized $name
            dict set fixed $name 1
          }
        }
        incr repaired $changed
        set violations [drt::detailed_route_num_drvs]
        puts [format "power recovery: step %s ps, round %d, routed repair of %d paths and pins that hold no resized cell, %d cells changed, %d violations" \
          $step $round $beside $changed $violations]
        if {$violations > 0} { error "power recovery: detailed route after the routed repair left $violations violations" }
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $out/power_recovery.spef
        read_parasitics $out/power_recovery.spef
        continue
      }
      if {![dict size $back]} break
      incr round
      if {$round > $sizing_rounds} { error "power recovery: setup still under the target after $sizing_rounds rounds" }
      global_route -start_incremental
      foreach cell [dict keys $back] {
        set history [dict get $sized $cell]
        if {![replace_cell $cell [lindex $history end]]} { error "power recovery: $cell does not take [lindex $history end] back" }
        if {[llength $history] > 1} {
          dict set sized $cell [lrange $history 0 end-1]
        } else {
          dict unset sized $cell
        }
        dict set fixed $cell 1
        incr undone
      }
      puts [format "power recovery: step %s ps, round %d, %d cells taken back" $step $round [dict size $back]]
      relayout [dict keys $back]
    }
    puts [format "power recovery: step %s ps, %d resized, %d taken back and %d changed by the routed repair in %d rounds, %d smaller in all, setup %.2f ps" \
      $step [llength $batch] $undone $repaired $round [dict size $sized] [worst_setup]]
  }

  # smaller cells by function and threshold
  set classes {}
  dict for {name history} $sized {
    lassign [drive_of [lindex $history 0]] base strength flavour
    dict incr classes "$base $flavour"
  }
  puts "power recovery: smaller cells by function and threshold: [join [lmap class [lsort [dict keys $classes]] { format "%s %d" $class [dict get $classes $class] }] {, }]"
  file delete $out/power_recovery_drc.rpt
}

if {$power_recovery || $recovery_sizing} {
  file delete $out/power_recovery.spef
}
write_db $out/recovered.odb
