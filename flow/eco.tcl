set corners {slow fast}
source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(ECO_BASE)/routed.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# release 1.3: done at the end of an abort
# The done register's next state becomes !rst & (layer_done | abort end), with the abort's end
# decoded from the registers that the RTL names: state at LAYER_ABORT (2'b10), abort_wait at zero
# and both output slices empty. Every register has only its inverted output, so the cone takes
# the QN nets. The abort state and the wait count are decoded next to their registers, and only
# the result travels to the done register.
set eco_registers {
  state0 u_layer_ctrl.state[0]$_DFFE_PP_
  state1 u_layer_ctrl.state[1]$_DFFE_PP_
  wait0 u_layer_ctrl.abort_wait[0]$_DFFE_PP_
  wait1 u_layer_ctrl.abort_wait[1]$_DFFE_PP_
  wait2 u_layer_ctrl.abort_wait[2]$_DFFE_PP_
  m_full u_axis_out.out_m_full$_DFF_P_
  s_full u_axis_out.out_s_full$_DFF_P_
  layer_done u_axis_out.layer_done$_SDFF_PP0_
  done u_axis_out.done$_SDFF_PP0_
}
set eco_repeat_length 80.0

proc centre {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc mean_place {insts} {
  set xs [lmap inst $insts { lindex [centre $inst] 0 }]
  set ys [lmap inst $insts { lindex [centre $inst] 1 }]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

foreach {key name} $eco_registers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "register $name is not in the database" }
  set register($key) $inst
  set inverted($key) [[$inst findITerm QN] getNet]
}

# the done register's D is NOR2(layer_done inverted, reset); the cone takes over the first input
proc buffered_from {net source} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {$inst eq $source} { return 1 }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
  }
}
set done_driver [[[[$register(done) findITerm D] getNet] getFirstOutput] getInst]
if {![string match NOR2* [[$done_driver getMaster] getName]]} {
  error "done's D is driven by [[$done_driver getMaster] getName], not a NOR2"
}
set done_pin ""
foreach pin {A B} {
  if {[buffered_from [[$done_driver findITerm $pin] getNet] $register(layer_done)]} { set done_pin [$done_driver findITerm $pin] }
}
if {$done_pin eq ""} { error "no input of [$done_driver getName] comes from the layer_done register" }
set layer_done_inverted [$done_pin getNet]

# spares
# A spare is free while every input is on its group's tie nets. The one nearest the target place
# is taken.
set used {}
proc free_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![string match spare_*_high [[$iterm getNet] getName]] \
        && ![string match spare_*_low [[$iterm getNet] getName]]} { return 0 }
  }
  return 1
}
proc take_spare {kind place} {
  lassign $place x y
  set best ""
  set best_distance 1e9
  foreach inst [$::block getInsts] {
    if {![regexp "^spare_\[0-9\]+_${kind}_\[0-9\]+\$" [$inst getName]] || ![free_spare $inst]} continue
    lassign [centre $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no free $kind spare" }
  return $best
}
proc touch {net} {
  if {[lsearch -exact $::touched $net] < 0} { lappend ::touched $net }
}
set touched {}

# one gate of the cone: the nearest free spare, its inputs moved from the tie nets, its output on a
# new net
# The spare and its tie net are dont_touch, which is lifted for the edit alone.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    touch $old
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  $iterm connect $net
  touch $net
  $inst setDoNotTouch [string match spare_* [$inst getName]]
}
proc gate {kind place name inputs} {
  set inst [take_spare $kind $place]
  foreach {pin net} $inputs {
    rewire [$inst findITerm $pin] $net
  }
  set net [odb::dbNet_create $::block $name]
  rewire [$inst findITerm Y] $net
  lappend ::used [list $name [$inst getName] [[$inst getMaster] getName] {*}[centre $inst]]
  return $net
}

global_route -start_incremental

# launch end: abort state and the wait count at zero
set launch [mean_place [list $register(state0) $register(state1) $register(wait0) $register(wait1) $register(wait2)]]
set wait_upper [gate nand2 $launch eco_wait_upper [list A $inverted(wait2) B $inverted(wait1)]]
set wait_lower [gate nand2 $launch eco_wait_lower [list A $inverted(wait0) B $inverted(state0)]]
set wait_zero [gate nor2 $launch eco_wait_zero [list A $wait_upper B $wait_lower]]
set state_high [gate inv [centre $register(state1)] eco_state_high [list A $inverted(state1)]]
set not_flushed [gate nand2 $launch eco_not_flushed [list A $wait_zero B $state_high]]

# output slices
set slices_busy [gate nand2 [mean_place [list $register(m_full) $register(s_full)]] eco_slices_busy \
  [list A $inverted(m_full) B $inverted(s_full)]]

# capture end: layer_done or the abort's end, inverted into the done register's NOR2
set capture [centre $done_driver]
set done_next [gate oai21 $capture eco_done_next [list A1 $not_flushed A2 $slices_busy B $layer_done_inverted]]
set done_next_inverted [gate inv $capture eco_done_next_inverted [list A $done_next]]
rewire $done_pin $done_next_inverted

# repeaters
# A net whose farthest load lies beyond the repeat length gets a spare buffer at that length on the
# line to the farthest load, which takes every load beyond it. The buffer's net is then repeated in
# the same way.
proc repeat_net {net} {
  set driver [centre [[$net getFirstOutput] getInst]]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [centre [$iterm getInst]] x y
    lappend loads [list [expr {abs($x - [lindex $driver 0]) + abs($y - [lindex $driver 1])}] $iterm $x $y]
  }
  set loads [lsort -real -index 0 $loads]
  lassign [lindex $loads end] length - far_x far_y
  if {$length <= $::eco_repeat_length} return

  set fraction [expr {$::eco_repeat_length / $length}]
  set place [list [expr {[lindex $driver 0] + $fraction * ($far_x - [lindex $driver 0])}] \
    [expr {[lindex $driver 1] + $fraction * ($far_y - [lindex $driver 1])}]]
  set repeater [take_spare buf $place]
  lassign [centre $repeater] repeat_x repeat_y
  set reach [expr {abs($repeat_x - [lindex $driver 0]) + abs($repeat_y - [lindex $driver 1])}]
  set out [odb::dbNet_create $::block "[$net getName]_repeated"]
  foreach load $loads {
    if {[lindex $load 0] > $reach} { rewire [lindex $load 1] $out }
  }
  rewire [$repeater findITerm A] $net
  rewire [$repeater findITerm Y] $out
  lappend ::used [list [$out getName] [$repeater getName] [[$repeater getMaster] getName] $repeat_x $repeat_y]
  repeat_net $out
}
foreach net [list $wait_upper $wait_lower $wait_zero $state_high $not_flushed $slices_busy $done_next $done_next_inverted] {
  repeat_net $net
}

# reroute what changed
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $out/eco_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} { error "detailed route after the ECO: $violations violations" }
global_connect

# record of the patch
set report [open $out/eco_patch.txt w]
puts $report "net cell master x_um y_um"
foreach item $used { puts $report [join [lmap field $item { expr {[string is double $field] ? [format %.2f $field] : $field} }] " "] }
puts $report "\nnets rerouted: [llength $touched]"
foreach net $touched { puts $report "  [$net getName]" }
close $report

write_db $out/routed.odb
write_def $out/final.def
write_verilog -remove_cells [concat $tap_cell $filler_cells] $out/final.v
