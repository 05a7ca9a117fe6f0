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
# Registers and memories count as sinks; clock gates do not. The PV chunk accumulators, clocked one
# buffer late on purpose behind the delayed gates, are reported apart from the balanced registers.
proc gated_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[gated_registers [$output getNet]]
        }
      }
    } else {
      lappend found [$inst getName]
    }
  }
  return $found
}
set delayed {}
foreach pattern $::clock_delayed_gates {
  foreach gate [get_cells $pattern] {
    set inst [[ord::get_db_block] findInst [string map {\\ {}} [get_full_name $gate]]]
    foreach name [gated_registers [[$inst findITerm GCLK] getNet]] { dict set delayed [string map {\\ {}} $name] 1 }
  }
}
if {![dict size $delayed]} { error "no registers behind the delayed gates" }

set registers {}
set delayed_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {[regexp {^(ICG|fakeram)} [get_property $cell ref_name]]} continue
  if {[dict exists $delayed [string map {\\ {}} [get_full_name $cell]]]} {
    lappend delayed_pins $pin
  } else {
    lappend registers $pin
  }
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

  set late_times {}
  foreach pin $delayed_pins {
    set time [latency_of $pin $scene]
    if {$time ne {}} { dict set late_times [get_full_name $pin] $time }
  }
  set late_values [dict values $late_times]
  set late_mean [expr {[tcl::mathop::+ {*}$late_values] / [llength $late_values]}]

  set memory_times {}
  foreach pin $memories {
    lappend memory_times [latency_of $pin $scene]
  }

  # port registers from the mean of every register, as the port budgets count
  set every [concat $values $late_values]
  set every_mean [expr {[tcl::mathop::+ {*}$every] / [llength $every]}]
  set worst 0.0
  set worst_pin {}
  set over 0
  set counted 0
  dict for {pin time} [dict merge $times $late_times] {
    if {![dict exists $port_registers [file dirname $pin]]} continue
    incr counted
    set off [expr {abs($time - $every_mean)}]
    if {$off > $bar} { incr over }
    if {$off > $worst} {
      set worst $off
      set worst_pin $pin
    }
  }
  lappend lines [format "%-5s balanced registers %5d  insertion %6.1f  min %6.1f  max %6.1f  skew %5.1f ps" \
    $scene [llength $values] $mean $low $high [expr {$high - $low}]]
  lappend lines [format "%-5s delayed registers  %5d  mean %+6.1f  min %+6.1f  max %+6.1f ps from the insertion" \
    $scene [llength $late_values] [expr {$late_mean - $mean}] [expr {[tcl::mathfunc::min {*}$late_values] - $mean}] \
    [expr {[tcl::mathfunc::max {*}$late_values] - $mean}]]
  lappend lines [format "%-5s memories           %5d  min %+6.1f  max %+6.1f ps from the insertion" \
    $scene [llength $memory_times] [expr {[tcl::mathfunc::min {*}$memory_times] - $mean}] \
    [expr {[tcl::mathfunc::max {*}$memory_times] - $mean}]]
  lappend lines [format "%-5s port registers %d  worst %.1f ps from the mean of %d registers (%s), %d over %.1f ps" \
    $scene $counted $worst [llength $every] $worst_pin $over $bar]
}

set file [open $::env(CLOCK_REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
