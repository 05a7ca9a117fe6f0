# CHECK_SIDE=block times the routed block, CHECK_SIDE=model times the LEF and Liberty views in an
# empty top and compares the two; CHECK_CORNER is ss or ff.
set corner [dict get {ss slow ff fast} $::env(CHECK_CORNER)]
set process [dict get {slow SS fast FF} $corner]
set figures $::env(CHECK_DIR)/block_$::env(CHECK_CORNER).txt
source flow/settings.tcl

# ports with a budget in the interface
set input_patterns {s_axis_tvalid s_axis_tdata* s_axis_tuser* s_axis_tlast m_axis_tready}
set output_patterns {s_axis_tready m_axis_tvalid m_axis_tdata* m_axis_tlast done error}

# scan enable
# scan_en is held at 0 in the functional mode. Its arcs are compared with no budget, at an input
# delay of 0 on both sides, since its own budget belongs to the shift mode.
set enable_patterns {scan_en}

proc port_slacks {input_patterns output_patterns} {
  set slacks {}
  foreach port [get_ports $::enable_patterns] {
    foreach {figure delay} {enable_setup max enable_hold min} {
      set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -sort_by_slack]
      if {[llength $ends]} { dict set slacks $figure [get_full_name $port] [get_property [lindex $ends 0] slack] }
    }
  }
  foreach port [get_ports $input_patterns] {
    foreach {figure delay} {input_setup max input_hold min} {
      set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -sort_by_slack]
      if {[llength $ends]} { dict set slacks $figure [get_full_name $port] [get_property [lindex $ends 0] slack] }
    }
  }
  foreach port [get_ports $output_patterns] {
    foreach {figure delay} {output_setup max output_hold min} {
      set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -sort_by_slack]
      if {[llength $ends]} { dict set slacks $figure [get_full_name $port] [get_property [lindex $ends 0] slack] }
    }
  }
  return $slacks
}

if {$::env(CHECK_SIDE) eq "block"} {
  set corners [list $corner]
  source flow/libraries.tcl
  read_verilog $::env(CHECK_NETLIST)
  link_design $design
  read_spef $::env(CHECK_SPEF)
  set ::clock_tree_built 1
  read_constraints func
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports $enable_patterns]
  set_input_delay {*}[at_mean_arrival core_clk] -max 0 [get_ports $enable_patterns]
  set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports $enable_patterns]

  # arrival of the register that the port budgets count from
  set reference [lindex [at_mean_arrival core_clk] end]
  with_output_to_variable arrival { report_arrival -digits 4 $reference }
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> early late]} {
    error "no rising arrival at [get_full_name $reference]"
  }

  set out [open $figures w]
  puts $out [list reference [list [get_full_name $reference] $early $late]]
  puts $out [list period [get_property [get_clocks core_clk] period]]
  puts $out [list slacks [port_slacks $input_patterns $output_patterns]]
  close $out
  exit 0
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(CHECK_LEF)
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${process}_nldm_*.lib*]
read_liberty $::env(CHECK_LIB)
set in [open $figures]
set block [read $in]
close $in
lassign [dict get $block reference] reference early late

# top with the block's ports wired out
set directions {}
set widths {}
foreach term [[[ord::get_db] findMaster $design] getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set base [regsub {\[\d+\]$} $name {}]
  dict set directions $base [string tolower [$term getIoType]]
  if {$base ne $name} { dict incr widths $base }
}
set top [open $::env(CHECK_DIR)/top_$::env(CHECK_CORNER).v w]
puts $top "module ${design}_top ([join [dict keys $directions] {, }]);"
dict for {name direction} $directions {
  set range [expr {[dict exists $widths $name] ? "\[[expr {[dict get $widths $name] - 1}]:0\] " : ""}]
  puts $top "  $direction $range$name;"
}
puts $top "  $design u_block ([join [lmap name [dict keys $directions] { string cat .$name ($name) }] {, }]);"
puts $top "endmodule"
close $top
read_verilog $::env(CHECK_DIR)/top_$::env(CHECK_CORNER).v
link_design ${design}_top

# core clock
set period [dict get $block period]
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_propagated_clock [get_clocks core_clk]

# outside clock
# The model's arcs count from the block's clock pin and so hold its insertion delay, while the
# block's budgets count from the register that at_mean_arrival picks. The outside clock is therefore
# a virtual clock at that register's early and late arrival, read in the block's own session.
create_clock -name outside -period $period
set_clock_latency -source -early $early [get_clocks outside]
set_clock_latency -source -late $late [get_clocks outside]
set_clock_uncertainty -setup 27 [get_clocks outside]
set_clock_uncertainty -hold 8 [get_clocks outside]

# on-chip variation
# The model's delay arcs are written without the block's derates, which its check arcs already
# hold, so the top derates cells and wires as the block does.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk s_axis_tvalid s_axis_tdata* s_axis_tuser* s_axis_tlast}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {m_axis_tready rst_n scan_en scan_in*}]
set_load 4 [get_ports s_axis_tready]
set_load 10 [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast done error}]
set_load 4 [get_ports scan_out*]

# input stream, west edge
set west_in [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tuser* s_axis_tlast}]
set_input_delay -clock outside -max 355 $west_in
set_input_delay -clock outside -min 0 $west_in
set_output_delay -clock outside -max 355 [get_ports s_axis_tready]
set_output_delay -clock outside -min 0 [get_ports s_axis_tready]

# output stream and status, east edge
set east_out [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast done error}]
set_output_delay -clock outside -max 445 $east_out
set_output_delay -clock outside -min 0 $east_out
set_input_delay -clock outside -max 445 [get_ports m_axis_tready]
set_input_delay -clock outside -min 0 [get_ports m_axis_tready]
set_input_delay -clock outside -max 0 [get_ports $enable_patterns]
set_input_delay -clock outside -min 0 [get_ports $enable_patterns]

# comparison
# The block credits its outputs with the pessimism of the tree's root, which the launching and the
# reference register share (4 ps at SS), and the model can't carry that credit.
set tolerance 5.0
set block_slacks [dict get $block slacks]
set model_slacks [port_slacks $input_patterns $output_patterns]
set label "check-model $::env(CHECK_CORNER):"
set failed 0
foreach {figure ports} [list input_setup [get_ports $input_patterns] input_hold [get_ports $input_patterns] \
    output_setup [get_ports $output_patterns] output_hold [get_ports $output_patterns] \
    enable_setup [get_ports $enable_patterns] enable_hold [get_ports $enable_patterns]] {
  set words [string map {_ " "} $figure]
  set worst {}
  foreach side {block model} {
    foreach port $ports {
      set name [get_full_name $port]
      if {![dict exists [set ${side}_slacks] $figure $name]} {
        puts "$label $name has no $words slack in the $side"
        set failed 1
        continue
      }
      set slack [dict get [set ${side}_slacks] $figure $name]
      if {![dict exists $worst $side] || $slack < [dict get $worst $side]} { dict set worst $side $slack }
    }
  }
  if {[dict size $worst] < 2} continue
  set difference [expr {[dict get $worst model] - [dict get $worst block]}]
  puts [format "%s %-13s block %8.2f ps  model %8.2f ps  difference %6.2f ps" $label $words \
    [dict get $worst block] [dict get $worst model] $difference]
  if {abs($difference) > $tolerance} {
    puts "$label $words of the model differs from the block's by more than $tolerance ps"
    set failed 1
  }
}
puts "$label reference [format {%.2f to %.2f ps} $early $late] at $reference"
puts "$label [expr {$failed ? {FAIL} : {pass}}]"
exit $failed
