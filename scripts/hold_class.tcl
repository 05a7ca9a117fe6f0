# Each hold cell goes to the endpoint of the worst hold path through it, at the fast corner of
# the functional mode.

proc clock_net {cell} {
  set pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
  if {$pin eq ""} { return "" }
  get_full_name [get_nets -of_objects $pin]
}

# class, endpoint and slack of the worst hold path through the cell
proc hold_class {name} {
  set scene [expr {[llength [get_scenes]] > 1 ? [list -scenes fast] : {}}]
  set path [lindex [find_timing_paths -through [get_pins $name/A] -path_delay min {*}$scene] 0]
  if {$path eq ""} { return [list "no hold path" "" ""] }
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
  list $class [get_full_name $end] [get_property $path slack]
}

# table of the hold cells by class and by master
proc hold_class_table {names} {
  set classes {}
  set endpoints {}
  set slacks {}
  set masters {}
  foreach name $names {
    dict incr masters [get_property [get_cells $name] ref_name]
    lassign [hold_class $name] class end slack
    dict incr classes $class
    if {$end eq ""} continue
    dict set endpoints $class $end 1
    dict lappend slacks $class $slack
  }
  set lines [list [format "%-36s %6s %9s %10s %10s" class cells endpoints "min slack" "median"]]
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
    lappend lines [format "%-36s %6d %9s %10s %10s" $class $count $served $low $median]
  }
  lappend lines [format "%-36s %6d" total [llength $names]]
  foreach master [lsort [dict keys $masters]] {
    lappend lines [format "  %-34s %6d" $master [dict get $masters $master]]
  }
  join $lines \n
}
