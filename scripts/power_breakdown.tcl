# the idle-power check's own session on the window: libraries, parasitics, activity and its report
source scripts/idle_power.tcl

# power of every instance
report_power -instances [get_cells *] -digits 9 > $::env(POWER_INSTANCES)

# registers with their clock pins alone active
# Every other pin of a register gets zero toggles but keeps its duty, since the duties weight the
# state-dependent tables of the clock pin's internal power and of the leakage. The duties are all read
# before any is set, because each setting makes the next reading propagate the activities again.
set registers [all_registers -edge_triggered -cells]
set duties {}
foreach pin [get_pins -of_objects $registers] {
  if {![get_property $pin is_register_clock]} {
    lappend duties $pin [expr {min([lindex [get_property $pin activity] 1], 1.0)}]
  }
}
foreach {pin duty} $duties {
  set_power_activity -pins $pin -density 0 -duty $duty
}
report_power -instances $registers -digits 9 > $::env(POWER_CLOCK_PINS)
