set corners {slow fast}
source flow/settings.tcl
source flow/libraries.tcl
read_verilog $::env(CHECK_NETLIST)
link_design $design
foreach corner $corners {
  read_spef -corner $corner $::env(CHECK_SPEF)
}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

set ::env(CLOCK_REPORT) $::env(CHECK_REPORT)
source scripts/clock_report.tcl

# targets of the tree
set insertion_max 250.0
set skew_max 40.0
set failures {}
foreach line $lines {
  if {[regexp {^(\S+)\s+balanced registers\s+\d+\s+insertion\s+([-0-9.]+)\s+min\s+[-0-9.]+\s+max\s+[-0-9.]+\s+skew\s+([-0-9.]+)} $line -> scene insertion skew]} {
    dict set seen $scene 1
    if {$scene eq "slow" && $insertion > $insertion_max} {
      lappend failures [format "insertion %.1f ps at SS, over %.0f ps" $insertion $insertion_max]
    }
    if {$skew > $skew_max} {
      lappend failures [format "balanced skew %.1f ps at %s, over %.0f ps" $skew $scene $skew_max]
    }
  }
  if {[info exists ::clock_memory_late_max] && [regexp {^(\S+)\s+memories\s+\d+\s+min\s+[-+0-9.]+\s+max\s+([-+0-9.]+)} $line -> scene late]} {
    dict set memory_seen $scene 1
    if {$scene eq "fast" && $late > $::clock_memory_late_max} {
      lappend failures [format "memories' clock %.1f ps after the insertion at FF, over %.1f ps" $late $::clock_memory_late_max]
    }
  }
  if {[regexp {^(\S+)\s+port registers \d+\s+worst [-0-9.]+ ps .* (\d+) over} $line -> scene over] && $over > 0} {
    lappend failures "$over port registers beyond the bar at $scene"
  }
}
if {![info exists seen] || [dict size $seen] != 2} { lappend failures "the report has no balanced figures for both corners" }
if {[info exists ::clock_memory_late_max] && ![info exists memory_seen]} { lappend failures "the report has no memory figures" }
if {[llength $failures]} {
  puts "check-clock: FAIL, [join $failures {; }]"
  exit 1
}
set memories [expr {[info exists ::clock_memory_late_max] ? ", memories' clock at most $::clock_memory_late_max ps after it at FF" : ""}]
puts "check-clock: PASS, insertion at most $insertion_max ps at SS and balanced skew at most $skew_max ps at both corners$memories"
