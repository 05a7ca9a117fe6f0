proc leaf_latency {net} {
  set driver [$net getFirstOutput]
  set pin [sta::db_to_sta_pin $driver]
  with_output_to_variable text { report_arrival -scene slow $pin }
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [$net getName]"
  }
  return $late
}

# a flop whose clock comes through one of the delayed gates, across the tree's buffers
proc behind_delayed_gate {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {1} {
    if {[$net getFirstOutput] eq "NULL"} { return 0 }
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  foreach pattern $::clock_delayed_gates {
    if {[string match $pattern [$driver getName]]} { return 1 }
  }
  return 0
}
# early leaves
# Leaves close to the root arrive up to 30 ps ahead of the balanced registers at SS on the routed
# block, more than the estimates of the placed tree show. On global routes each leaf that is
# clock_leaf_early ahead of the mean of the balanced registers gets a buffer ahead of them.
proc pad_early_leaves {} {
  set block [ord::get_db_block]
  set leaf_sinks {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [behind_delayed_gate $inst]} continue
    dict lappend leaf_sinks [[$inst findITerm CLK] getNet] $inst
  }
  set leaf_times {}
  set total 0.0
  set count 0
  dict for {net sinks} $leaf_sinks {
    set time [leaf_latency $net]
    dict set leaf_times $net $time
    set total [expr {$total + $time * [llength $sinks]}]
    incr count [llength $sinks]
  }
  set mean [expr {$total / $count}]
  set padded 0
  dict for {net sinks} $leaf_sinks {
    if {[dict get $leaf_times $net] > $mean - $::clock_leaf_early} continue
    set pins [lmap inst $sinks { get_pins [string map {\\ {}} [$inst getName]]/CLK }]
    insert_buffer -load_pins $pins -buffer_cell $::clock_leaf_buffer -buffer_name clkbuf_early -net_name clknet_early
    incr padded
  }
  puts [format "clock tree: %d of %d leaves padded, %.1f ps or more ahead of the mean of %.1f ps" \
    $padded [dict size $leaf_sinks] $::clock_leaf_early $mean]
  return $padded
}

# clock nets at double spacing
# The tree builder gives its rule to the nets above the leaves only. The leaves carry most of the
# clock wire, and double spacing takes about 0.1 mW off the tree at TT.
proc space_clock_nets {} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule CTS_NDR_0]
  if {$rule eq "NULL"} { error "the tree's non-default rule is missing" }
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
    $net setNonDefaultRule $rule
    incr count
  }
  puts "clock tree: $count more clock nets at double spacing"
}
