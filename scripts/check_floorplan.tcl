# CHECK_STAGE=floorplan|placed|routed CHECK_DEF=FILE openroad -exit scripts/check_floorplan.tcl
source flow/settings.tcl
set stage $::env(CHECK_STAGE)
set def $::env(CHECK_DEF)

foreach lef [concat asap7_tech_1x_201209 [lmap vt $vt_flavours { string cat asap7sc7p5t_28_ $vt _1x_220121a }] $memories] {
  read_lef $platform/lef/$lef.lef
}

set faults {}
proc fault {text} { lappend ::faults $text }
proc um {value} { expr {$value / double($::dbu)} }

read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# utilization of the synthesized cells and memories
# Each outline was sized for its utilization and is fixed since then, so a later RTL with less logic
# fills it less, and only a fuller one fails. The derivative's outline has no tolerance.
if {$stage eq "floorplan"} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $tap_cell} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set used [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
  if {$used > $utilization + $utilization_tolerance} { fault [format "utilization at the floorplan is %.2f%%" [expr {100 * $used}]] }
  puts [format "utilization at the floorplan: %.2f%%" [expr {100 * $used}]]
}

# outline
set die [$block getDieArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
if {abs($die_w / $die_h - $aspect) > 0.001} { fault [format "die is %.3f x %.3f um, not %.1f:1" $die_w $die_h $aspect] }
puts [format "outline: die %.3f x %.3f um, %.3f:1" $die_w $die_h [expr {$die_w / $die_h}]]

# memories: north row, order, orientation, keep-outs
proc memories_of {master scope} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "$scope.*" [$inst getName]]} { lappend found $inst }
  }
  set named [lmap inst $found { list [$inst getName] $inst }]
  lmap item [lsort -dictionary -index 0 $named] { lindex $item 1 }
}
set plan [list \
  {*}[lmap inst [memories_of $store_memory u_kstore] { list $inst K }] \
  {*}[lmap inst [memories_of fakeram7_256x32 u_softmax] { list $inst score }] \
  {*}[lmap inst [memories_of $store_memory u_vstore] { list $inst V }] \
  {*}[lmap inst [memories_of fakeram7_256x256 u_corner_turn] { list $inst turn }]]
set memory_count [expr {2 * $store_macros + 2}]
if {[llength $plan] != $memory_count} { fault "found [llength $plan] memories, not $memory_count" }
set west 0
set index 0
set core_uy [um [$core yMax]]
foreach item $plan {
  lassign $item inst store
  set box [$inst getBBox]
  set name [$inst getName]
  set wanted [expr {$store in {K V} && $store_layout eq "pairs" ? ($index % 2 ? "R0" : "MY") : "R0"}]
  if {[$inst getOrient] ne $wanted} { fault "$name is [$inst getOrient], not $wanted" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fault "$name is not fixed" }
  if {$core_uy - [um [$box yMax]] > 2.5} { fault "$name is not on the north edge" }
  if {[um [$box xMin]] < $west} { fault "$name is out of the west-to-east order" }
  set west [um [$box xMax]]
  if {$store in {K V}} { incr index }
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || $other eq $inst} continue
    set near [$other getBBox]
    if {[$near xMax] > [$box xMin] - round($macro_halo * $dbu) && [$near xMin] < [$box xMax] + round($macro_halo * $dbu)
        && [$near yMax] > [$box yMin] - round($macro_halo_below * $dbu) && [$near yMin] < [$box yMax]} {
      fault "[$other getName] lies in the keep-out of $name"
      break
    }
  }
}
set first [[lindex $plan 0 0] getBBox]
if {abs([um [$first xMin]] - $west_offset) > 2} { fault [format "the K store starts %.1f um from the west edge" [um [$first xMin]]] }
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach item $plan {
    set macro [[lindex $item 0] getBBox]
    if {[$box xMax] > [$macro xMin] - round($macro_halo * $dbu) + 1 && [$box xMin] < [$macro xMax] + round($macro_halo * $dbu) - 1
        && [$box yMax] > [$macro yMin] - round($macro_halo_below * $dbu) + 1 && [$box yMin] < [$macro yMax]} {
      fault "row [$row getName] runs into the keep-out of [[lindex $item 0] getName]"
    }
  }
}

# pins: sides and layers
proc side_of {box} {
  set die $::die
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}
set sides {s_axis_* west m_axis_* east done east error east core_clk south rst_n south scan_* south}
foreach port [$block getBTerms] {
  set name [$port getName]
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$port getSigType] in {POWER GROUND}} {
        if {$layer ne $supply_pin_layer} { fault "supply pin $name is on $layer" }
        continue
      }
      if {[[$box getTechLayer] getRoutingLevel] > 7} { fault "pin $name is on $layer" }
      set side [side_of $box]
      foreach {pattern wanted} $sides {
        if {[string match $pattern $name]} {
          if {$side ne $wanted} { fault "pin $name is on the $side edge, not $wanted" }
          break
        }
      }
      if {$name eq "core_clk" && abs(([$box xMin] + [$box xMax]) / 2.0 - [$die xMax] / 2.0) > 5 * $dbu} {
        fault "core_clk is not at mid-south"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[$block findBTerm $net] eq "NULL"} { fault "no supply pin $net" }
}

# root clock gate beside the clock pin
set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
set gates 0
foreach inst [$block getInsts] {
  if {![string match u_cg_root.* [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  set gate [$inst getBBox]
  set dx [expr {([$gate xMin] + [$gate xMax] - [$pin_box xMin] - [$pin_box xMax]) / 2.0}]
  set dy [expr {([$gate yMin] + [$gate yMax] - [$pin_box yMin] - [$pin_box yMax]) / 2.0}]
  set distance [um [expr {abs($dx) + abs($dy)}]]
  if {$distance > 5} { fault [format "the root clock gate is %.1f um from core_clk" $distance] }
  puts [format "root clock gate: %.1f um from core_clk" $distance]
}
if {$gates != 1} { fault "found $gates root clock gates" }

# layers in the flow's settings
lassign [split $signal_layers -] low high
if {[string range $high 1 end] > 7} { fault "signals may route up to $high" }
lassign [split $clock_layers -] low high
if {[string range $high 1 end] > 7} { fault "clocks may route up to $high" }
# signal and clock wires of a routed DEF, read from its NETS section
set file [open $def]
set section ""
while {[gets $file line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set section nets
  } elseif {[regexp {^END NETS} $line]} {
    set section ""
  } elseif {$section eq "nets"} {
    regexp {^\s*- (\S+)} $line -> net
    if {[regexp {(?:ROUTED|NEW) M([0-9]+)} $line -> level] && $level > 7} { fault "net $net is routed on M$level" }
  }
}
close $file

# scan chains
# The routed stage judges the final layout of an ECO, on which the repairs after placement have
# changed the fanout of the scan enable tree but nothing else that is checked here.
if {$stage in {placed routed}} {
# Each chain is followed from its scan_in port through the SI pins, across any buffers that
# repair put on the way, to its scan_out port.
proc loads_of {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}
proc next_on_chain {net end} {
  set queue [list $net]
  set seen {}
  while {$queue ne {}} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    if {$net eq $end} { return end }
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { lappend queue [output_of $inst] }
    }
  }
  return {}
}
set scanned {}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set end [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || $end eq "NULL"} { fault "chain $chain has no ports"; continue }
  set net [$port getNet]
  set length 0
  while 1 {
    set next [next_on_chain $net [$end getNet]]
    if {$next eq "end"} break
    if {$next eq {} || [dict exists $scanned [$next getName]]} {
      fault "chain $chain breaks after $length flops"
      break
    }
    dict set scanned [$next getName] $chain
    incr length
    set net [output_of $next]
  }
  lappend lengths $length
}
set total 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr total
    if {![dict exists $scanned [$inst getName]]} { fault "scan flop [$inst getName] is on no chain" }
  }
}
set lengths [lsort -integer $lengths]
if {[llength $lengths] != $chains} { fault "[llength $lengths] chains, not $chains" }
if {[lindex $lengths end] - [lindex $lengths 0] > 1} { fault "chains of [lindex $lengths 0] to [lindex $lengths end] flops" }
puts "scan chains: [llength $lengths] of [lindex $lengths 0] to [lindex $lengths end] flops, $total scan flops"

# scan enable tree
# Every SE pin of the scan flops and clock gates hangs on a buffer tree from scan_en whose nets
# stay within the fanout limit of the flow's settings.
set nets [list [[$block findBTerm scan_en] getNet]]
set reached 0
set depth 0
while {$nets ne {}} {
  set next {}
  foreach net $nets {
    set loads [loads_of $net]
    if {$stage eq "placed" && [llength $loads] > $scan_fanout} { fault "scan enable net [$net getName] drives [llength $loads] pins" }
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend next [output_of $inst]
      } elseif {[[$iterm getMTerm] getName] eq "SE"} {
        incr reached
      }
    }
  }
  set nets $next
  if {$nets ne {}} { incr depth }
}
set enables 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} { incr enables }
}
if {$reached != $enables} { fault "the scan enable tree reaches $reached of $enables SE pins" }
puts "scan enable tree: $depth levels to $reached SE pins"
}

if {$faults ne {}} {
  foreach text [lrange $faults 0 49] { puts "FAULT: $text" }
  puts "floorplan check: [llength $faults] faults"
  exit 1
}
puts "floorplan check: passed"
