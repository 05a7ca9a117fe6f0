set corners {slow fast}
source flow/settings.tcl
source flow/libraries.tcl
source $::env(PNR_HOOKS)
read_db $out/placed.odb
read_constraints func
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a buffer at every input pin
# Sign-off wants a buffer behind every switching port. Most inputs got one from hold repair, but an
# input that meets hold alone (m_axis_tready) did not, and repair took the one at rst_n out of its
# bounded path. Each input now gets a buffer here, kept from repair.
buffer_ports -inputs -buffer_cell $port_buffer
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} continue
  foreach iterm [[$port getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { [$iterm getInst] setDoNotTouch 1 }
  }
}

# clock wires
# The platform prices clock wires at the resistance of the lower layers; the tree is routed on M6 and M7.
set_wire_rc -clock -layer $clock_wire_layer

# memory clock pins off the tree
# Left on, the tree builder gives the memories a tree of their own, far earlier than their capture
# registers. They go back on the register tree once it is built.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  lappend memory_clocks [list $pin [$pin getNet] [$box xCenter] [$box yCenter]]
  $pin disconnect
}

# tree
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  {*}[clock_tree_bounds $clock_max_skew $clock_max_slew] \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -apply_ndr $clock_ndr

# root buffer
# The tree builder balances the tree behind a BUFx24 at the pin. That buffer is the one stage that
# the stream registers share with the register that their budgets count from, and a smaller one
# there lowers the pessimism that the block credits back and its timing model can't (7 ps at SS with
# the root gate at the centre of the band, 4.5 ps with it at the pin and a BUFx12). Every register
# lies behind it, so the balance stays.
set root_buffer [$block findInst clkbuf_0_core_clk]
if {$root_buffer eq "NULL"} { error "no root buffer clkbuf_0_core_clk" }
$root_buffer swapMaster [[ord::get_db] findMaster $clock_root_final]

# memory clock pins onto the register tree
# Each memory gets a strong buffer of its own for its large pin load, fed from the tree
# clock_memory_lead_levels buffers above the leaf of its nearest register below the root gate, so
# that no unit gate stops it. The memory then samples its inputs ahead of the registers that launch
# them, against its 50 ps hold time, and its 218 ps clock-to-output keeps its read data clear of hold.
# The buffer stands beside the tree buffer that it joins on that net: placed at the memory, its stub
# slowed every sink of the net and doubled the skew.
proc tree_leaves {net} {
  set leaves {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[tree_leaves [$output getNet]]
        }
      }
    } elseif {[string match SDF* $master]} {
      set box [$iterm getBBox]
      lappend registers [list [$box xCenter] [$box yCenter]]
    }
  }
  if {$registers ne {}} { lappend leaves [list $net $registers] }
  return $leaves
}
set root_gate {}
foreach inst [$block getInsts] {
  if {[string match u_cg_root.* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    set root_gate $inst
  }
}
set leaves [tree_leaves [[$root_gate findITerm GCLK] getNet]]
puts "clock tree: [llength $leaves] leaf nets below the root gate"
set index 0
foreach item $memory_clocks {
  lassign $item pin old_net x y
  set best {}
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf net registers
    foreach place $registers {
      lassign $place rx ry
      set distance [expr {abs($rx - $x) + abs($ry - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
  }
  set beside [[$best getFirstOutput] getInst]
  set feed [[$beside findITerm A] getNet]
  for {set level 0} {$level < $clock_memory_lead_levels} {incr level} {
    set driver [[$feed getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set beside $driver
    set feed [[$driver findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_memory_buffer] "clkbuf_memory_$index"]
  set net [odb::dbNet_create $block "clknet_memory_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [$beside getLocation] tap_x tap_y
  $buffer setLocation $tap_x $tap_y
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s for %s beside %s, %.1f um from the memory" \
    [$buffer getName] [[$pin getInst] getName] [$beside getName] \
    [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]]
  incr index
}

# accumulators one buffer later
# Each PV chunk hands its sums straight to the requant banks, a register-to-register transfer through
# one inverter, and about a thousand of these bits missed hold at FF by a few picoseconds. A buffer
# ahead of each chunk gate clocks the accumulators later than the banks that capture them. Their
# other paths start or end in adders, which have the time to spare.
foreach pin [get_pins -of_objects [get_cells $clock_delayed_gates] -filter "name == CLK"] {
  insert_buffer -load_pins $pin -buffer_cell $clock_delay_buffer -buffer_name clkbuf_delay -net_name clknet_delay
}
detailed_placement

# port budgets at the mean clock arrival
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source flow/clock_leaves.tcl

# scan chains by clock leaf
# Placement stitched each chain by location, before the tree, so that neighbours on a chain often
# hang on different leaf buffers and their shift paths miss hold by the skew between them. Each chain
# keeps its flops but takes them leaf by leaf, so that most shift paths stay within one leaf net,
# and its leaves from the latest clock arrival to the earliest. A shift path between two leaves then
# runs from a later clock to an earlier one, and needs no hold cells.
proc chain_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
}
# the next flop on a chain, across buffers that placement put on its nets
proc chain_next {net} {
  set queue [list $net]
  set seen {}
  while {$queue ne {}} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set buffers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { lappend buffers $inst }
    }
    foreach buffer $buffers {
      lappend queue [[chain_output $buffer] getNet]
    }
  }
  return {}
}
set moved 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {[set flop [chain_next $net]] ne {}} {
    lappend flops $flop
    set net [[chain_output $flop] getNet]
  }
  set groups {}
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set leaves [lsort -real -decreasing -index 0 [lmap leaf [dict keys $groups] {
    list [leaf_latency [$block findNet $leaf]] $leaf
  }]]
  set order [concat {*}[lmap item $leaves { dict get $groups [lindex $item 1] }]]

  # The first and last flops are port registers in the functional mode, through scan_in and
  # scan_out, and must not hang behind a delayed gate, whose registers are clocked one buffer late.
  # A chain that would start there starts on its first flop off those gates instead. It keeps its
  # last flop, which placement chose off the reset synchronizer's first stage, unless that one is
  # behind a delayed gate too; it then ends on the last flop of its earliest leaf.
  set first [lindex [lmap flop $order { expr {[behind_delayed_gate $flop] ? [continue] : $flop} }] 0]
  set order [concat [list $first] [lsearch -all -inline -not -exact $order $first]]
  set last [lindex $flops end]
  if {[behind_delayed_gate $last]} {
    set last [lindex [lmap flop $order {
      expr {[behind_delayed_gate $flop] || [string match {u_reset_sync.sync\[0\]*} [$flop getName]] ? [continue] : $flop}
    }] end]
    puts "scan chains: chain $chain ends on [$last getName], off the delayed gates"
  }
  set order [concat [lsearch -all -inline -not -exact $order $last] [list $last]]
  if {$order eq $flops} continue

  # each flop takes its shift input straight from the one before, the first from the port's buffer;
  # buffers that served the chain alone are left without load and go
  set old_nets [lmap flop $flops { [$flop findITerm SI] getNet }]
  set net [lindex $old_nets 0]
  foreach flop $order {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $net
    set net [[chain_output $flop] getNet]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver [[[$port getNet] getFirstOutput] getInst]
  if {[string match BUF* [[$driver getMaster] getName]]} {
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $net
  } else {
    $port disconnect
    $port connect $net
  }
  set removed 0
  foreach old $old_nets {
    while {[$old getITermCount] == 1 && [$old getBTermCount] == 0} {
      set driver [[$old getFirstOutput] getInst]
      if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
      set feed [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
      incr removed
      set old $feed
    }
  }
  incr moved
  puts "scan chains: chain $chain of [llength $order] flops over [dict size $groups] leaf nets, $removed buffers removed"
}
puts "scan chains: $moved chains ordered by clock leaf"
estimate_parasitics -placement

report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns -max

# setup
# Hold is repaired once, on the extracted wires of the routed block. On placement estimates the
# memories' clock wires read far later than they route, and padding them here took thousands of
# cells that the routed block did not need.
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# power recovery
# Once setup is met, cells on paths with more than the margin go from SLVT to LVT and down in size.
repair_timing -recover_power 100 -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $out/cts_timing.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $out/cts_hold.txt
foreach scene $corners {
  report_checks -path_delay max -scenes $scene -format end -group_path_count 1
  report_checks -path_delay min -scenes $scene -format end -group_path_count 1
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew
report_design_area

write_db $out/cts.odb
write_def $out/cts.def

# insertion delay, skew and port skew at both corners
set ::env(CLOCK_REPORT) $out/cts_clock.txt
source scripts/clock_report.tcl
