# Hold cells of a routed block by the endpoint that each serves, at the fast corner on extracted
# wires. Each cell goes to the endpoint of the worst hold path through it. HOLD_DIR names the flow
# folder (routed.odb and final.spef), HOLD_REPORT the file to write.
set corners {fast}
source flow/settings.tcl
source flow/libraries.tcl
set dir $::env(HOLD_DIR)
read_db $dir/routed.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
read_spef $dir/final.spef
read_constraints func
set_propagated_clock [all_clocks]

proc clock_net {cell} {
  set pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
  if {$pin eq ""} { return "" }
  get_full_name [get_nets -of_objects $pin]
}

# classes
set classes {}
set endpoints {}
set slacks {}
set cells 0
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr cells
  set name [$inst getName]
  dict incr masters [[$inst getMaster] getName]
  set path [lindex [find_timing_paths -through [get_pins $name/A] -path_delay min] 0]
  if {$path eq ""} {
    set class "no hold path"
    dict incr classes $class
    continue
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_property $end is_port]} {
    set class "output port"
  } elseif {[get_property $start is_port]} {
    set class "data input from a port"
    if {[get_property $end lib_pin_name] eq "SI"} { set class "scan input from a port" }
  } else {
    set target [get_cells -of_objects $end]
    set pin [get_property $end lib_pin_name]
    if {[string match fakeram* [get_property $target ref_name]]} {
      set class "memory input"
    } elseif {$pin eq "SI"} {
      set source [get_cells -of_objects $start]
      if {[clock_net $source] eq [clock_net $target]} {
        set class "scan input within one clock leaf"
      } else {
        set class "scan input across clock leaves"
      }
    } elseif {$pin eq "D"} {
      set class "functional data input"
    } else {
      set class "other ([get_property $target ref_name]/$pin)"
    }
  }
  dict incr classes $class
  dict set endpoints $class [get_full_name $end] 1
  dict lappend slacks $class [get_property $path slack]
}

# report
set out [open $::env(HOLD_REPORT) w]
puts $out "hold cells of $dir/routed.odb at the fast corner, by the endpoint of the worst hold path through each"
puts $out [format "%-36s %6s %9s %10s %10s" class cells endpoints "min slack" "median"]
foreach class [lsort [dict keys $classes]] {
  set count [dict get $classes $class]
  if {[dict exists $slacks $class]} {
    set values [lsort -real [dict get $slacks $class]]
    set low [format %.1f [lindex $values 0]]
    set median [format %.1f [lindex $values [expr {[llength $values] / 2}]]]
    set served [dict size [dict get $endpoints $class]]
  } else {
    lassign {- - -} low median served
  }
  puts $out [format "%-36s %6d %9s %10s %10s" $class $count $served $low $median]
}
puts $out [format "%-36s %6d" total $cells]
foreach master [lsort [dict keys $masters]] {
  puts $out [format "  %-34s %6d" $master [dict get $masters $master]]
}
close $out
puts [read [open $::env(HOLD_REPORT)]]
