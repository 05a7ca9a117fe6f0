set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# the shift mode's scenes, defined before any constraints are read, since func.sdc takes the name
# memories for its own list
proc define_mode_scenes {} {
  set_mode func
  set_mode shift
  foreach {corner process} $::corner_libraries {
    set libraries [concat [lmap library [get_libs *_${process}_nldm_*] { get_name $library }] $::memories]
    define_scene shift_$corner -mode shift -liberty $libraries
  }
  set_mode func
  set ::hold_scenes [get_scenes]
  set ::setup_scenes [get_scenes {slow shift_slow}]
}

proc read_mode_constraints {} {
  foreach mode {func shift} {
    set_mode $mode
    read_constraints $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# parasitics of the layout, and the constraints again, since the extracted tree moves the mean
# clock arrival that the port budgets count from
proc read_parasitics {spef} {
  read_spef $spef
  read_mode_constraints
}

proc hold_cell_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} { lappend names [$inst getName] }
  }
  return $names
}

proc smaller_cell {master} {
  set at [lsearch -exact $::delay_cells $master]
  if {$at < 1} { return "" }
  lindex $::delay_cells [expr {$at - 1}]
}

# a pin as a name that survives edits, and back
proc term_name {term} {
  if {[string match *dbBTerm* $term]} { return [$term getName] }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc timing_pins {names} {
  lmap name $names { sta::find_pin $name }
}

# worst slack of the paths through any of the pins, for each scene
proc worst_through {names side scenes} {
  set pins [timing_pins $names]
  lmap scene $scenes {
    set path [lindex [find_timing_paths -through $pins -scenes $scene -path_delay $side -sort_by_slack] 0]
    expr {$path eq "" ? 1e30 : [get_property $path slack]}
  }
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} { return $term }
  }
  error "net [$net getName] has no driver"
}

# the loads of the cell's two nets, whose paths a change alters: a removal joins them to the driver
# of the input net, a smaller cell changes the load of that driver
proc affected_pins {name action} {
  set inst [[ord::get_db_block] findInst $name]
  set pins {}
  foreach pin {A Y} {
    set net [[$inst findITerm $pin] getNet]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      if {$action eq "remove" && [$term getInst] eq $inst} continue
      lappend pins [term_name $term]
    }
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "OUTPUT"} { lappend pins [$term getName] }
    }
  }
  return $pins
}

# the timer's walks go by other names in the router
foreach {name other} {all_fanout get_fanout all_fanin get_fanin} {
  if {[info commands $name] eq "" && [info commands $other] ne ""} { interp alias {} $name {} $other }
}

# endpoints that the driver of the cell's input reaches; changes whose sets do not meet cannot
# alter each other's paths
proc cell_endpoints {name} {
  set inst [[ord::get_db_block] findInst $name]
  set driver [term_name [net_driver [[$inst findITerm A] getNet]]]
  lmap pin [all_fanout -from [timing_pins [list $driver]] -endpoints_only -flat] { get_full_name $pin }
}

# how far the worst hold path through the cell would fall under the margin without the cell's own
# delay, for ordering
proc hold_surplus {name} {
  set surplus 1e30
  foreach scene $::hold_scenes {
    set path [lindex [find_timing_paths -through [timing_pins [list $name/A]] -scenes $scene -path_delay min] 0]
    if {$path eq ""} continue
    set in ""
    set out ""
    foreach point [get_property $path points] {
      set pin [get_full_name [get_property $point pin]]
      if {$pin eq "$name/A"} { set in [get_property $point arrival] }
      if {$pin eq "$name/Y"} { set out [get_property $point arrival] }
    }
    if {$in eq "" || $out eq ""} continue
    set surplus [expr {min($surplus, [get_property $path slack] - ($out - $in) - $::routed_hold_margin)}]
  }
  return $surplus
}

# Rejoined nets are read with pin loads only until they are routed again. Without wire the driver
# is faster and the loads see it earlier, so hold is judged on the pessimistic side; setup is
# judged again on the extracted layout.
proc spef_name {name} {
  regsub -all {[.\[\]$\\]} $name {\\&}
}

proc bare_nets {names} {
  set block [ord::get_db_block]
  set channel [file tempfile file hold_nets.spef]
  puts $channel "*SPEF \"ieee 1481-1999\"\n*DESIGN \"[$block getName]\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
  puts $channel "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
  puts $channel "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
  foreach name $names {
    set net [$block findNet $name]
    set ports [lmap term [$net getBTerms] { $term getName }]
    set driver ""
    set loads {}
    foreach term [$net getITerms] {
      if {![$term isOutputSignal] && ![$term isInputSignal]} continue
      set pin [sta::find_pin [term_name $term]]
      set net_name [get_full_name [get_nets -of_objects $pin]]
      set node "[spef_name [file dirname [get_full_name $pin]]]:[[$term getMTerm] getName]"
      if {[$term isOutputSignal]} { set driver [list $node "*I $node O"] } else { lappend loads [list $node "*I $node I"] }
    }
    if {$net_name ni $ports} { set net_name [spef_name $net_name] }
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} { set driver [list [$term getName] "*P [$term getName] I"] } else { lappend loads [list [$term getName] "*P [$term getName] O"] }
    }
    puts $channel "*D_NET $net_name 0\n*CONN\n[lindex $driver 1]"
    foreach load $loads { puts $channel [lindex $load 1] }
    puts $channel "*RES"
    set index 0
    foreach load $loads { puts $channel "[incr index] [lindex $driver 0] [lindex $load 0] 0.001" }
    puts $channel "*END\n"
  }
  close $channel
  read_spef $file
  file delete $file
}

proc limit_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

# one change, returning the nets whose pins it changed
proc apply_change {name action} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no hold cell $name" }
  if {$action ne "remove"} {
    set nets [lmap pin {A Y} { [[$inst findITerm $pin] getNet] getName }]
    if {![replace_cell $name $action]} { return "" }
    return $nets
  }
  set driver [term_name [net_driver [[$inst findITerm A] getNet]]]
  remove_buffers $name
  if {[$block findInst $name] ne "NULL"} { return "" }
  if {[string first / $driver] < 0} {
    set net [[$block findBTerm $driver] getNet]
  } else {
    lassign [split $driver /] driver_inst driver_pin
    set net [[[$block findInst $driver_inst] findITerm $driver_pin] getNet]
  }
  list [$net getName]
}

# Sign-off reads hold on the paths from the input ports up to 3.4 ps below the flow's extraction,
# which times their capture clocks a little early, so cells on those paths keep a larger margin.
proc hold_margin_of {name} {
  foreach pin [all_fanin -to [timing_pins [list $name/A]] -startpoints_only -flat] {
    if {[get_property $pin is_port]} { return $::routed_hold_margin_ports }
  }
  return $::routed_hold_margin
}

# Judges a batch of changes to cells with disjoint endpoint sets, all made at once, so that each
# is judged as if alone. A change passes where every path through the cell's nets meets the hold
# margin at FF and SS in both modes, and setup at SS stays at the routed setup margin, or where it
# was under that, no worse. With keep, the changes that pass stay and the rest are taken back; the
# result is a dict of name to the nets that a kept change touched, or to "" where it failed.
proc try_changes {changes keep} {
  set records {}
  foreach change $changes {
    lassign $change name action
    set pins [affected_pins $name $action]
    lappend records [list $name $action $pins [worst_through $pins max $::setup_scenes] [hold_margin_of $name]]
  }
  set limits [limit_violations]

  begin_changes
  set touched {}
  set rejoined {}
  foreach record $records {
    lassign $record name action
    dict set touched $name [apply_change $name $action]
    if {$action eq "remove"} { lappend rejoined {*}[dict get $touched $name] }
  }
  if {[llength $rejoined]} { bare_nets $rejoined }
  set passed {}
  set verdicts {}
  foreach record $records {
    lassign $record name action pins setup_before margin
    set pass [expr {[dict get $touched $name] ne ""}]
    if {$pass} {
      foreach slack [worst_through $pins min $::hold_scenes] {
        if {$slack < $margin} { set pass 0 }
      }
      foreach slack [worst_through $pins max $::setup_scenes] before $setup_before {
        if {$slack < min($::routed_setup_margin, $before)} { set pass 0 }
      }
    }
    dict set verdicts $name [expr {$pass ? [dict get $touched $name] : ""}]
    if {$pass} { lappend passed [list $name $action] }
  }

  # a new slew or load violation is traced to its change by judging the batch one by one
  if {[limit_violations] > $limits} {
    end_changes 0
    if {[llength $changes] == 1} { return [dict create [lindex $changes 0 0] ""] }
    set verdicts {}
    foreach change $changes {
      set verdicts [dict merge $verdicts [try_changes [list $change] $keep]]
    }
    return $verdicts
  }
  if {$keep && [llength $passed] == [llength $changes]} {
    end_changes 1
    return $verdicts
  }
  end_changes 0
  if {$keep && [llength $passed]} {
    set verdicts [dict merge $verdicts [try_changes $passed 1]]
  }
  return $verdicts
}

# Each round tries one change a cell, in batches of cells whose endpoints are apart, the cells
# with most surplus first, and a later batch is judged with the earlier changes in place. With
# keep, a cell whose removal fails tries the next smaller delay cell, round by round, and the
# touched nets are returned. Without it, every cell is judged alone for its removal and then for
# one step down, and the changes that would pass are returned.
proc trim_hold_cells {keep} {
  set block [ord::get_db_block]
  set actions {}
  foreach name [hold_cell_names] { dict set actions $name remove }
  set touched {}
  set passing {}
  set round 0
  while {[dict size $actions]} {
    incr round
    set masters {}
    set endpoints {}
    set order {}
    dict for {name action} $actions {
      set inst [$block findInst $name]
      dict set masters $name [expr {$action eq "remove" ? [[$inst getMaster] getName] : $action}]
      dict set endpoints $name [cell_endpoints $name]
      lappend order [list $name [hold_surplus $name]]
    }
    set pending [lmap item [lsort -real -decreasing -index 1 $order] { lindex $item 0 }]
    set next {}
    set kept 0
    set batches 0
    while {[llength $pending]} {
      set batch {}
      set used {}
      set later {}
      foreach name $pending {
        set apart 1
        foreach pin [dict get $endpoints $name] {
          if {[dict exists $used $pin]} { set apart 0; break }
        }
        if {!$apart} { lappend later $name; continue }
        foreach pin [dict get $endpoints $name] { dict set used $pin 1 }
        lappend batch [list $name [dict get $actions $name]]
      }
      incr batches
      dict for {name nets} [try_changes $batch $keep] {
        set action [dict get $actions $name]
        if {$nets ne ""} {
          incr kept
          lappend touched {*}$nets
          lappend passing [list $name $action]
        }
        set smaller [smaller_cell [dict get $masters $name]]
        if {$smaller eq ""} continue
        if {$keep ? ($action eq "remove") == ($nets eq "") : $action eq "remove"} { dict set next $name $smaller }
      }
      set pending $later
    }
    puts "hold cells, round $round: [llength $order] tried in $batches batches, $kept pass"
    set actions $next
  }
  if {!$keep} { return $passing }
  lsort -unique $touched
}
