# Run by the router with FLOW_DIR a folder of its own that holds the stage's input database.
# TREE_STEPS_STAGE is cts or route, TREE_STEPS_REPORT the file to write, TREE_STEPS_ENDPOINTS the
# registers whose worst setup path is read after each step, and TREE_STEPS_SET settings that
# replace the level's own, as name value pairs.
proc fail {message} {
  puts "tree-steps: FAIL: $message"
  exit 1
}

foreach name {FLOW_DIR TREE_STEPS_STAGE TREE_STEPS_REPORT TREE_STEPS_ENDPOINTS} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set stage $::env(TREE_STEPS_STAGE)
if {$stage ni {cts route}} { fail "TREE_STEPS_STAGE is cts or route, not $stage" }
set overrides [expr {[info exists ::env(TREE_STEPS_SET)] ? $::env(TREE_STEPS_SET) : {}}]

# steps of the stage
# A step starts at a label comment after a blank line. The route stage is read up to its detailed
# route.
set handle [open flow/$stage.tcl]
set text [read $handle]
close $handle
set steps {}
set label start
set body {}
set blank 1
foreach line [split $text \n] {
  if {$blank && [regexp {^# (.+)$} $line -> name]} {
    lappend steps $label $body
    set label $name
    set body {}
  }
  if {$stage eq "route" && $label eq "detailed route"} {
    set body {}
    break
  }
  append body $line\n
  set blank [expr {[string trim $line] eq ""}]
}
if {$body ne {}} { lappend steps $label $body }
set needed [dict get {cts {tree setup {power recovery}} route {{judged before the detailed route} {early clock leaves and repair on global routes}}} $stage]
foreach label $needed {
  if {![dict exists $steps $label]} { fail "flow/$stage.tcl has no step $label" }
}

# latency as the tree report takes it
proc latency_of {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return {} }
  expr {($early + $late) / 2.0}
}

proc masters {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [[$inst getMaster] getName]
  }
  return $found
}

# the worst setup path at SS into each register, cell by cell
# The stage's own variables share the global scope, so the readings keep to a namespace.
namespace eval tree_steps {
  variable lines {}
  variable previous {}
}
proc read_paths {label endpoints} {
  upvar #0 tree_steps::lines lines tree_steps::previous previous
  set now [masters]
  set resized 0
  set added 0
  dict for {name master} $now {
    if {![dict exists $previous $name]} {
      incr added
    } elseif {[dict get $previous $name] ne $master} {
      incr resized
    }
  }
  set removed [expr {[dict size $previous] - [dict size $now] + $added}]
  set previous $now
  set worst [find_timing_paths -scenes slow -path_delay max -sort_by_slack -group_path_count 5 -endpoint_path_count 1]
  if {$worst eq ""} { fail "no setup path after $label" }
  lappend lines [format "step %s: worst %.1f ps, resized %d, added %d, removed %d" \
    $label [get_property [lindex $worst 0] slack] $resized $added $removed]
  lappend lines "  worst ends: [join [lmap path $worst {
    format %s:%.1f [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }] { }]"
  foreach register $endpoints {
    set cells [get_cells [string map {[ \\[ ] \\]} $register]]
    if {[llength $cells] != 1} { fail "$register names [llength $cells] cells" }
    set data [get_pins -of_objects $cells -filter "name == D"]
    set path [lindex [find_timing_paths -to $data -scenes slow -path_delay max] 0]
    if {$path eq ""} { fail "no setup path into $register after $label" }
    set points [get_property $path points]
    set launch [get_property [lindex $points 0] arrival]
    set arrival [get_property [lindex $points end] arrival]
    set capture [latency_of [get_pins -of_objects $cells -filter "name == CLK"] slow]
    if {$capture eq {}} { set capture 0.0 }
    set chain {}
    set before $launch
    foreach point $points {
      set pin [get_property $point pin]
      set time [get_property $point arrival]
      if {[get_property $pin direction] eq "output"} {
        set cell [get_cells -of_objects $pin]
        lappend chain [format "%s:%s:%.1f" [get_full_name $cell] [get_property $cell ref_name] [expr {$time - $before}]]
      }
      set before $time
    }
    lappend lines [format "  %s: slack %.1f, launch %.1f, capture %.1f, data %.1f, %d cells, from %s" \
      $register [get_property $path slack] $launch $capture [expr {$arrival - $launch}] [llength $chain] \
      [get_full_name [get_property $path startpoint]]]
    lappend lines "    [join $chain { }]"
  }
}

# each step, then its paths
proc run_steps {stage steps overrides endpoints} {
  upvar #0 tree_steps::lines lines tree_steps::previous previous
  set reading 0
  foreach {label body} $steps {
    if {[catch {uplevel #0 $body} message]} { fail "step $label: $message" }
    if {$label eq "start"} {
      foreach {name value} $overrides {
        if {![info exists ::$name]} { fail "no setting $name" }
        set ::$name $value
        lappend lines "setting $name $value"
      }
      set previous [masters]
    }
    if {$stage eq "cts" && $label eq "tree"} { set reading 1 }
    if {$stage eq "route" && $label eq "judged before the detailed route"} { set reading 1 }
    if {$reading} { read_paths $label $endpoints }
  }
  if {!$reading} { fail "no step to read in flow/$stage.tcl" }
}
run_steps $stage $steps $overrides $::env(TREE_STEPS_ENDPOINTS)

set handle [open $::env(TREE_STEPS_REPORT) w]
puts $handle [join $tree_steps::lines \n]
close $handle
puts "tree-steps: [llength $tree_steps::lines] lines in $::env(TREE_STEPS_REPORT)"
