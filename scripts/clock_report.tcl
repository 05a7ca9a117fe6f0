# Sourced in a timed session with the tree built: CLOCK_REPORT names the file to write.
# Latency is the midpoint of the early and late arrival of the rising edge, as sign-off takes it.
proc latency_of {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return {} }
  expr {($early + $late) / 2.0}
}

# the timer's walks go by other names in the router
foreach {name other} {all_fanout get_fanout all_fanin get_fanin} {
  if {[info commands $name] eq "" && [info commands $other] ne ""} { interp alias {} $name {} $other }
}

# port registers
# A register is on a port path if an input port reaches its data pins or it reaches an output port.
set data_inputs [get_ports -filter "direction == input" {s_axis_* m_axis_* scan_in* rst_n}]
set port_registers {}
foreach pin [all_fanout -from $data_inputs -endpoints_only -flat] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [all_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $pin is_port]} continue
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}

# sinks
# Registers and memories count as sinks; clock gates do not.
set registers {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {[regexp {^(ICG|fakeram)} [get_property $cell ref_name]]} continue
  lappend registers $pin
}
set memories {}
foreach cell [get_cells -filter "ref_name =~ fakeram*" *] {
  lappend memories [get_pins -of_objects $cell -filter "name == clk"]
}
if {![llength $memories]} { error "no memory clock pins found" }

set period [get_property [get_clocks core_clk] period]
set bar [expr {max(0.05 * $period, 30.0)}]
set lines {}
foreach scene [lmap item [sta::scenes] { $item name }] {
  set times {}
  foreach pin $registers {
    set time [latency_of $pin $scene]
    if {$time ne {}} { dict set times [get_full_name $pin] $time }
  }
  set values [dict values $times]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]

  set memory_times {}
  foreach pin $memories {
    lappend memory_times [latency_of $pin $scene]
  }
  set all_low [tcl::mathfunc::min $low {*}$memory_times]
  set all_high [tcl::mathfunc::max $high {*}$memory_times]

  set worst 0.0
  set worst_pin {}
  set over 0
  set counted 0
  dict for {pin time} $times {
    if {![dict exists $port_registers [file dirname $pin]]} continue
    incr counted
    set off [expr {abs($time - $mean)}]
    if {$off > $bar} { incr over }
    if {$off > $worst} {
      set worst $off
      set worst_pin $pin
    }
  }
  lappend lines [format "%-5s registers %5d  mean %6.1f  min %6.1f  max %6.1f  skew %5.1f ps" \
    $scene [llength $values] $mean $low $high [expr {$high - $low}]]
  lappend lines [format "%-5s memories  %5d  min %6.1f  max %6.1f  skew with memories %5.1f ps" \
    $scene [llength $memory_times] [tcl::mathfunc::min {*}$memory_times] [tcl::mathfunc::max {*}$memory_times] \
    [expr {$all_high - $all_low}]]
  lappend lines [format "%-5s port registers %d  worst %.1f ps from the mean (%s), %d over %.1f ps" \
    $scene $counted $worst $worst_pin $over $bar]
}

set file [open $::env(CLOCK_REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
