set dir $::env(FLOW_DIR)
set report $::env(MEMORY_CLOCK_REPORT)
proc fail {message} {
  file delete $::report
  puts "memory-clock: FAIL, $message"
  exit 1
}
foreach file {routed.odb final.spef cts.log} {
  if {![file readable $dir/$file]} { fail "no $dir/$file" }
}

# routed block at both corners on its extracted wires
set corners {slow fast}
source flow/settings.tcl
source flow/libraries.tcl
source scripts/hold_class.tcl
read_db $dir/routed.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $dir/final.spef
}
read_constraints func
set_propagated_clock [all_clocks]

# memories and their clock buffers
# The tree report reads every memory's clock pin, so a memory off its buffer stops the run here.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set memory_macros [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} \
  [lmap inst [$block getInsts] { expr {[string match fakeram* [[$inst getMaster] getName]] ? $inst : [continue]} }]]
if {![llength $memory_macros]} { fail "no memory macros in $dir/routed.odb" }
set memory_buffers {}
foreach inst $memory_macros {
  set clock_pin [$inst findITerm clk]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { fail "the clock pin of [$inst getName] is not connected" }
  set clock_net [$clock_pin getNet]
  if {[$clock_net getFirstOutput] eq "NULL"} { fail "the clock net of [$inst getName] has no driver" }
  set buffer [[$clock_net getFirstOutput] getInst]
  if {![string match clkbuf_memory_* [$buffer getName]]} {
    fail "[$inst getName] is clocked by [$buffer getName], not by a memory clock buffer"
  }
  if {[$clock_net getITermCount] != 2} { fail "[$clock_net getName] has other loads than [$inst getName]" }
  dict set memory_buffers $inst $buffer
}

# insertion of the balanced registers
# The tree report writes its lines first, into the file that this report then takes over.
set ::env(CLOCK_REPORT) $report
source scripts/clock_report.tcl
set tree_lines $lines
set scenes {fast slow}
set corner_name {fast FF slow SS}

proc arrival {pin scene} {
  set time [latency_of $pin $scene]
  if {$time eq {}} { fail "no clock arrival at [get_full_name $pin] at $scene" }
  return $time
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
proc median {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}
proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}
}
proc centre {object} {
  set box [$object getBBox]
  list [$box xCenter] [$box yCenter]
}

set insertion {}
foreach scene $scenes {
  dict set insertion $scene [mean [lmap pin $registers { arrival $pin $scene }]]
}

# root gate and the registers below it on ungated leaves
set root_gate {}
foreach inst [$block getInsts] {
  if {[string match u_cg_root.* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    set root_gate $inst
  }
}
if {$root_gate eq {}} { fail "no root gate u_cg_root" }
proc ungated_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} { lappend found {*}[ungated_registers [$output getNet]] }
    } elseif {[string match SDF* $master]} {
      lappend found [list $inst [centre $iterm]]
    }
  }
  return $found
}
set tap_candidates [ungated_registers [[$root_gate findITerm GCLK] getNet]]
if {![llength $tap_candidates]} { fail "no ungated register below the root gate" }

# tree buffers from a clock net up to the root gate
proc tree_path {net} {
  set path {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { fail "clock net [$net getName] has no driver" }
    set inst [$driver getInst]
    if {$inst eq $::root_gate} { return $path }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      fail "[$inst getName] on clock net [$net getName] is no tree buffer"
    }
    lappend path $inst
    set net [[$inst findITerm A] getNet]
  }
}

# other macros for the channels
set core [$block getCoreArea]
set macro_boxes [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [list $inst [$inst getBBox]] : [continue]} }]
proc channel {inst side} {
  set box [$inst getBBox]
  set core $::core
  switch $side {
    west  { set gap [expr {[$box xMin] - [$core xMin]}] }
    east  { set gap [expr {[$core xMax] - [$box xMax]}] }
    south { set gap [expr {[$box yMin] - [$core yMin]}] }
    north { set gap [expr {[$core yMax] - [$box yMax]}] }
  }
  foreach item $::macro_boxes {
    lassign $item other obox
    if {$other eq $inst} continue
    set x_overlap [expr {[$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin]}]
    set y_overlap [expr {[$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]}]
    switch $side {
      west  { if {$y_overlap && [$obox xMax] <= [$box xMin]} { set gap [expr {min($gap, [$box xMin] - [$obox xMax])}] } }
      east  { if {$y_overlap && [$obox xMin] >= [$box xMax]} { set gap [expr {min($gap, [$obox xMin] - [$box xMax])}] } }
      south { if {$x_overlap && [$obox yMax] <= [$box yMin]} { set gap [expr {min($gap, [$box yMin] - [$obox yMax])}] } }
      north { if {$x_overlap && [$obox yMin] >= [$box yMax]} { set gap [expr {min($gap, [$obox yMin] - [$box yMax])}] } }
    }
  }
  expr {$gap / double($::dbu)}
}

# the tree stage's own choice, to hold the one redone here against
set placed_beside {}
set log [open $dir/cts.log]
foreach line [split [read $log] \n] {
  if {[regexp {^clock tree: (clkbuf_memory_\d+) for (\S+) beside (\S+),} $line -> buffer memory beside]} {
    dict set placed_beside $buffer [list $memory $beside]
  }
}
close $log
if {![dict size $placed_beside]} { fail "no memory clock buffer lines in $dir/cts.log" }

# hold cells by the memory that their worst path at FF ends at
set served {}
set served_ends {}
set served_masters {}
set hold_masters {}
set cell_count 0
set endpoint_count {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  lassign [hold_class [$inst getName]] class end slack
  if {$class ne "memory input"} continue
  if {![regexp {^(.*)/[^/]+$} $end -> owner]} { fail "hold cell [$inst getName] ends at $end, which names no pin" }
  dict lappend served $owner [$inst getName]
  set master [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}]
  dict incr served_masters [list $owner $master]
  dict set hold_masters $master 1
  dict set served_ends $owner $end 1
  dict set endpoint_count $end 1
  incr cell_count
}

# each memory
set rows {}
foreach inst $memory_macros {
  set name [get_full_name [sta::db_inst_to_sta $inst]]
  set short [regsub {(\.u_sram|\.u_ram)?\.u_macro$} $name {}]
  set row [dict create name $short full_name $name master [[$inst getMaster] getName]]

  # clock pin, its buffer and the tap
  set clock_pin [$inst findITerm clk]
  set clock_net [$clock_pin getNet]
  set buffer [dict get $memory_buffers $inst]
  set above [tree_path [[$buffer findITerm A] getNet]]
  if {![llength $above]} { fail "[$buffer getName] hangs on the root gate" }
  set tap [lindex $above 0]
  dict set row buffer [$buffer getName]
  dict set row buffer_master [[$buffer getMaster] getName]
  dict set row tap [$tap getName]
  dict set row tap_master [[$tap getMaster] getName]
  dict set row tap_level [llength $above]

  set wire [$clock_net getWire]
  if {$wire eq "NULL"} { fail "[$clock_net getName] has no routed wire" }
  dict set row wire_length [expr {[$wire getLength] / double($dbu)}]
  set sta_net [sta::db_net_to_sta $clock_net]
  set fast_scene [lindex [lmap item [sta::scenes] { expr {[$item name] eq "fast" ? $item : [continue]} }] 0]
  dict set row load_pin [expr {[$sta_net pin_capacitance $fast_scene max] * 1e15}]
  dict set row load_wire [expr {[$sta_net wire_capacitance $fast_scene max] * 1e15}]

  set memory_clock [sta::db_to_sta_pin $clock_pin]
  set buffer_in [sta::db_to_sta_pin [$buffer findITerm A]]
  set buffer_out [sta::db_to_sta_pin [$buffer findITerm Y]]
  foreach scene $scenes {
    set at_memory [arrival $memory_clock $scene]
    set at_input [arrival $buffer_in $scene]
    set at_output [arrival $buffer_out $scene]
    dict set row $scene memory $at_memory
    dict set row $scene offset [expr {$at_memory - [dict get $insertion $scene]}]
    dict set row $scene tap_time $at_input
    dict set row $scene buffer_delay [expr {$at_output - $at_input}]
    dict set row $scene wire_delay [expr {$at_memory - $at_output}]
  }

  # the register that the tree tapped for it
  set pin_place [centre $clock_pin]
  set best {}
  set best_distance inf
  foreach item $tap_candidates {
    lassign $item register place
    set length [distance $place $pin_place]
    if {$length < $best_distance} {
      set best_distance $length
      set best $register
    }
  }
  set register_path [tree_path [[$best findITerm CLK] getNet]]
  set below [lsearch -exact $register_path $tap]
  if {$below < 1} { fail "the nearest ungated register [$best getName] of $name does not hang below [$tap getName]" }
  set beside [[lindex $register_path [expr {$below - 1}]] getName]
  if {![dict exists $placed_beside [$buffer getName]]} { fail "cts.log does not place [$buffer getName]" }
  lassign [dict get $placed_beside [$buffer getName]] logged_memory logged_beside
  if {$logged_memory ne [$inst getName] || $logged_beside ne $beside} {
    fail "cts.log puts [$buffer getName] for $logged_memory beside $logged_beside, the nearest register gives [$inst getName] beside $beside"
  }
  dict set row beside $beside
  set register_name [get_full_name [sta::db_inst_to_sta $best]]
  dict set row register $register_name
  dict set row register_unit [lindex [split $register_name .] 0]
  dict set row register_distance $best_distance
  dict set row buffer_distance [distance [centre [$buffer findITerm Y]] $pin_place]
  foreach scene $scenes {
    dict set row $scene register_time [arrival [sta::db_to_sta_pin [$best findITerm CLK]] $scene]
  }

  # input pins, their channel and wires
  set inputs [lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" ? $iterm : [continue]}
  }]
  if {![llength $inputs]} { fail "$name has no input pins" }
  set sides {}
  foreach iterm $inputs {
    lassign [centre $iterm] x y
    set box [$inst getBBox]
    set edges [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
      south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    set side [lindex [lsort -stride 2 -index 1 -real $edges] 0]
    dict incr sides $side
  }
  set side [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
  dict set row side $side
  dict set row channel [channel $inst $side]

  set lengths {}
  set sta_inputs {}
  foreach iterm $inputs {
    set net [$iterm getNet]
    if {$net eq "NULL"} { fail "input [[$iterm getMTerm] getName] of $name is not connected" }
    set input_wire [$net getWire]
    if {$input_wire eq "NULL"} { fail "[$net getName] at $name has no routed wire" }
    lappend lengths [expr {[$input_wire getLength] / double($dbu)}]
    lappend sta_inputs [sta::db_to_sta_pin $iterm]
  }
  dict set row pins [llength $inputs]
  dict set row wire_min [tcl::mathfunc::min {*}$lengths]
  dict set row wire_median [median $lengths]
  dict set row wire_max [tcl::mathfunc::max {*}$lengths]

  # launching registers
  set starts [all_fanin -to $sta_inputs -startpoints_only -flat]
  if {![llength $starts]} { fail "no register launches into $name" }
  dict set row launchers [llength $starts]
  foreach scene $scenes {
    set times [lmap pin $starts { arrival $pin $scene }]
    dict set row $scene launch_min [tcl::mathfunc::min {*}$times]
    dict set row $scene launch_mean [mean $times]
    dict set row $scene launch_max [tcl::mathfunc::max {*}$times]
    dict set row $scene memory_after_launch [expr {[dict get $row $scene memory] - [mean $times]}]
  }

  # worst hold path into each input at each corner, and the hold check that it ends on
  set spans {}
  set slacks {}
  set skews {}
  set paddings {}
  set bare_paths {}
  foreach scene $scenes {
    set margins {}
    foreach pin $sta_inputs {
      set path [lindex [find_timing_paths -to $pin -path_delay min -scenes $scene] 0]
      if {$path eq "" || ![$path is_check]} { fail "no hold check at [get_full_name $pin] at $scene" }
      lappend margins [expr {[$path margin] * 1e12}]
      if {$scene ne "fast"} continue
      lappend slacks [get_property $path slack]
      set points [get_property $path points]
      set padding 0.0
      set previous {}
      foreach point $points {
        set point_pin [get_property $point pin]
        set time [get_property $point arrival]
        if {[get_property $point_pin direction] eq "output" && [string match hold* [get_full_name [get_cells -of_objects $point_pin]]]} {
          set padding [expr {$padding + $time - $previous}]
        }
        set previous $time
      }
      lappend paddings $padding
      lappend bare_paths [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival] - $padding}]
      set start [get_cells -of_objects [get_property $path startpoint]]
      set start_clock [get_pins -of_objects $start -filter "is_register_clock == 1"]
      if {[llength $start_clock] != 1} { fail "no clock pin on [get_full_name $start], which launches into [get_full_name $pin]" }
      lappend skews [expr {[dict get $row fast memory] - [arrival $start_clock fast]}]
      set start_place [centre [sta::sta_to_db_inst $start]]
      lappend spans [distance $start_place [centre [sta::sta_to_db_pin $pin]]]
    }
    dict set row $scene hold_min [tcl::mathfunc::min {*}$margins]
    dict set row $scene hold_max [tcl::mathfunc::max {*}$margins]
  }
  dict set row padding_mean [mean $paddings]
  dict set row bare_median [median $bare_paths]
  dict set row skew_median [median $skews]
  dict set row skew_max [tcl::mathfunc::max {*}$skews]
  dict set row span_median [median $spans]
  dict set row span_max [tcl::mathfunc::max {*}$spans]
  dict set row slack_worst [tcl::mathfunc::min {*}$slacks]
  dict set row slack_median [median $slacks]
  dict set row hold_cells [expr {[dict exists $served $name] ? [llength [dict get $served $name]] : 0}]
  dict set row hold_ends [expr {[dict exists $served_ends $name] ? [dict size [dict get $served_ends $name]] : 0}]
  lappend rows $row
}

# the tree report's memories line, from the same arrivals
foreach scene $scenes {
  set pattern [format {^%s +memories +\d+ +min +([-+0-9.]+) +max +([-+0-9.]+) ps} $scene]
  set line [lsearch -inline -regexp $tree_lines $pattern]
  if {![regexp $pattern $line -> low high]} { fail "no memories line for $scene in the tree report" }
  set offsets [lmap row $rows { dict get $row $scene offset }]
  if {[format %.1f [tcl::mathfunc::min {*}$offsets]] != $low || [format %.1f [tcl::mathfunc::max {*}$offsets]] != $high} {
    fail "the memories' offsets at $scene differ from the tree report's $low to $high ps"
  }
}

# report
set out [list "memory clocks of $dir/routed.odb on $dir/final.spef, times in ps and lengths in um" {} {*}$tree_lines]
foreach scene $scenes {
  lappend out "" [format "clock at %s, insertion %.1f ps" [dict get $corner_name $scene] [dict get $insertion $scene]]
  lappend out [format "%-24s %15s %31s %7s %15s" "" "memory clock" "launching registers" "memory" "tapped register"]
  lappend out [format "%-24s %7s %7s %7s %7s %7s %7s %7s %7s %7s" memory arrival offset count min mean max after arrival offset]
  foreach row $rows {
    set times [dict get $row $scene]
    lappend out [format "%-24s %7.1f %+7.1f %6d %7.1f %7.1f %7.1f %+7.1f %7.1f %+7.1f" [dict get $row name] \
      [dict get $times memory] [dict get $times offset] [dict get $row launchers] \
      [dict get $times launch_min] [dict get $times launch_mean] [dict get $times launch_max] \
      [dict get $times memory_after_launch] [dict get $times register_time] \
      [expr {[dict get $times register_time] - [dict get $insertion $scene]}]]
  }
}
lappend out "" "clock buffers, times at FF / SS"
lappend out [format "%-24s %-37s %-56s %13s %11s %11s %7s %11s" "" "memory buffer" "tree buffer that drives it" \
  "arrival at" "delay of" "delay of" "wire" "load, fF"]
lappend out [format "%-24s %-16s %-20s %-30s %-20s %5s %13s %11s %11s %7s %5s %5s" memory name master name master \
  level "buffer input" buffer wire length pin wire]
foreach row $rows {
  lappend out [format "%-24s %-16s %-20s %-30s %-20s %5d %6.1f/%6.1f %5.1f/%5.1f %5.1f/%5.1f %7.1f %5.1f %5.1f" \
    [dict get $row name] [dict get $row buffer] [dict get $row buffer_master] [dict get $row tap] [dict get $row tap_master] \
    [dict get $row tap_level] [dict get $row fast tap_time] [dict get $row slow tap_time] \
    [dict get $row fast buffer_delay] [dict get $row slow buffer_delay] \
    [dict get $row fast wire_delay] [dict get $row slow wire_delay] \
    [dict get $row wire_length] [dict get $row load_pin] [dict get $row load_wire]]
}
lappend out "" "tapped registers"
lappend out [format "%-24s %-56s %-16s %8s %-30s %8s" "" "" "" "to clock" "buffer beside" "buffer to"]
lappend out [format "%-24s %-56s %-16s %8s %-30s %8s" memory register unit pin "(one above its leaf)" "clock pin"]
foreach row $rows {
  lappend out [format "%-24s %-56s %-16s %8.1f %-30s %8.1f" [dict get $row name] [dict get $row register] \
    [dict get $row register_unit] [dict get $row register_distance] [dict get $row beside] [dict get $row buffer_distance]]
}
lappend out "" "input pins, with each one's launcher taken from its worst hold path at FF"
lappend out [format "%-24s %5s %5s %7s %20s %13s %15s" "" "pin" "" "" "wire at the pin" "to launcher" "clock after it"]
lappend out [format "%-24s %5s %5s %7s %6s %6s %6s %6s %6s %7s %7s" memory side pins channel \
  min median max median max median max]
foreach row $rows {
  lappend out [format "%-24s %5s %5d %7.2f %6.1f %6.1f %6.1f %6.1f %6.1f %+7.1f %+7.1f" \
    [dict get $row name] [dict get $row side] [dict get $row pins] [dict get $row channel] \
    [dict get $row wire_min] [dict get $row wire_median] [dict get $row wire_max] \
    [dict get $row span_median] [dict get $row span_max] [dict get $row skew_median] [dict get $row skew_max]]
}
lappend out "" "hold at the input pins, on the worst hold path of each at FF"
lappend out [format "%-24s %27s %13s %15s %8s %8s" "" "hold check, min-max" "hold cells" "slack at FF" "padding" "path"]
lappend out [format "%-24s %13s %13s %6s %6s %7s %7s %8s %8s" memory FF SS cells ends worst median mean median]
foreach row $rows {
  lappend out [format "%-24s %6.1f-%6.1f %6.1f-%6.1f %6d %6d %7.1f %7.1f %8.1f %8.1f" [dict get $row name] \
    [dict get $row fast hold_min] [dict get $row fast hold_max] [dict get $row slow hold_min] [dict get $row slow hold_max] \
    [dict get $row hold_cells] [dict get $row hold_ends] [dict get $row slack_worst] [dict get $row slack_median] \
    [dict get $row padding_mean] [dict get $row bare_median]]
}
lappend out "" "hold cells by master"
set masters [lsort [dict keys $hold_masters]]
lappend out [format "%-24s[string repeat { %8s} [llength $masters]]" memory {*}$masters]
foreach row $rows {
  set counts [lmap master $masters {
    set key [list [dict get $row full_name] $master]
    expr {[dict exists $served_masters $key] ? [dict get $served_masters $key] : 0}
  }]
  lappend out [format "%-24s[string repeat { %8d} [llength $masters]]" [dict get $row name] {*}$counts]
}
lappend out "" [format "hold cells at the memory inputs %d on %d endpoints" $cell_count [dict size $endpoint_count]]

set file [open $report w]
puts $file [join $out \n]
close $file
puts "memory-clock: [llength $rows] memories measured"
