source flow/settings.tcl
source flow/libraries.tcl
read_db $out/scan.odb
read_constraints func
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# channel room
# During global placement the pin channels keep part of their rows free for the hold buffers of
# the memory inputs. The blockages go again before legalization, since the channels' own taps lie
# under them.
proc um {value} { expr {$value / double($::dbu)} }
set cap_w [expr {[um [[[ord::get_db] findMaster $tap_cell] getWidth]] + $site_width}]
set channels {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "R0"} continue
  set box [$inst getBBox]
  set width [expr {[string match u_?store.* [$inst getName]] ? $store_channel : $pin_channel}]
  set edge [expr {[um [$box xMin]] - $width}]
  lappend channels [create_blockage -region [list [expr {$edge + $macro_halo + $cap_w}] [um [$box yMin]] \
    [expr {$edge + $width - $macro_halo - $cap_w}] [um [$box yMax]]] -max_density $channel_density]
}

# global placement
global_placement -timing_driven -density $place_density
foreach channel $channels {
  odb::dbBlockage_destroy $channel
}

# scan chains
# The scan flops are cut into vertical strips of equal count, one chain each. A chain climbs the
# west half of its strip in bands, serpentine, and comes down the east half, so that both of its
# ends lie near its ports on the south edge.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc serpentine {flops band rising} {
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$rising ? $row : -$row}] $along $flop]
  }
  lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}
# a flop whose output nothing reads gets a net for the chain
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect [odb::dbNet_create $::block "[$inst getName]_scan"]
    }
    return [$iterm getNet]
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [list [lindex [centre $inst] 0] $inst]
  }
}
set flops [lmap item [lsort -real -index 0 $flops] { lindex $item 1 }]
set count [llength $flops]
set band [expr {round($scan_band * $dbu)}]
set first 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set last [expr {($chain + 1) * $count / $chains}]
  set strip [lrange $flops $first [expr {$last - 1}]]
  set half [expr {[llength $strip] / 2}]
  set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] $band 1] \
    [serpentine [lrange $strip $half end] $band 0]]
  lappend lengths [llength $order]
  set first $last

  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
  }

  # the port's buffer from the tie cell now takes the chain's last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver [[$port getNet] getFirstOutput]
  if {$driver ne "NULL" && [[$driver getInst] getMaster] ne "NULL" \
      && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    [[$driver getInst] findITerm A] connect $net
  } else {
    $port disconnect
    $port connect $net
  }
}
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]] && [[output_net $inst] getITermCount] == 1} {
    odb::dbInst_destroy $inst
  }
}
puts "scan chains: $chains chains of [join $lengths {, }] flops"

# scan enable tree
# The loads are cut in halves along their longer side until each group fits one buffer, and each
# group is driven by a buffer at its centre; the buffers then form the loads of the next level.
proc split_group {loads size} {
  if {[llength $loads] <= $size} { return [list $loads] }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $size] [split_group [lrange $sorted $half end] $size]
}
# Buffers and inverter pairs that placement has put on the net already are taken out first.
proc enable_loads {net {inverted 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set out [output_net $inst]
      lappend loads {*}[enable_loads $out [expr {$inverted ^ [regexp {INV} $master]}]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
    } elseif {$inverted} {
      error "[$inst getName] ($master) takes the scan enable inverted"
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}
set enable [[$block findBTerm scan_en] getNet]
set loads [lmap iterm [enable_loads $enable] {
  $iterm connect $enable
  list $iterm {*}[centre [$iterm getInst]]
}]
set buffer_master [[ord::get_db] findMaster $scan_buffer]
set level 0
while {[llength $loads] > $scan_fanout} {
  incr level
  set next {}
  set index 0
  foreach group [split_group $loads $scan_fanout] {
    # buffer and net differ in name, since a netlist cannot give both one name
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_tree_${level}_$index"]
    set net [odb::dbNet_create $block "scan_en_net_${level}_$index"]
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach load $group {
      [lindex $load 0] connect $net
    }
    [$buffer findITerm Y] connect $net
    set input [$buffer findITerm A]
    $input connect $enable
    lappend next [list $input $x $y]
    incr index
  }
  set loads $next
}
puts "scan enable tree: $level levels"

# spare cells
# Rows of groups at the grid pitch cover the core. Along each row, every stretch that the memories
# leave open gets groups at the same pitch, so a pin channel, narrower than the pitch, gets one at
# its centre. A stretch narrower than a group is left out.
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set row_count [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch))}]
set row_pitch [expr {($core_y1 - $core_y0) / $row_count}]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }]

set spare_masters {}
set group_width 0.0
foreach {kind name count tie} $spare_cells {
  set master [[ord::get_db] findMaster $name]
  lappend spare_masters $kind $master $count $tie
  set group_width [expr {$group_width + $count * [um [$master getWidth]]}]
}
set tie_high [[ord::get_db] findMaster $spare_tie_high]
set tie_low [[ord::get_db] findMaster $spare_tie_low]
set group_width [expr {$group_width + [um [$tie_high getWidth]] + [um [$tie_low getWidth]]}]

proc spare_row {y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax]} { return $row }
  }
  error "no row at [um $y]"
}
proc place_spare {master name x y orient} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set groups 0
for {set row 0} {$row < $row_count} {incr row} {
  set y [expr {$core_y0 + ($row + 0.5) * $row_pitch}]
  set cuts {}
  foreach box $macros {
    if {[um [$box yMin]] - $macro_halo <= $y && $y <= [um [$box yMax]] + $macro_halo} {
      lappend cuts [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box xMax]] + $macro_halo}]]
    }
  }
  set stretches {}
  set start $core_x0
  foreach cut [lsort -real -index 0 $cuts] {
    lassign $cut cut_x0 cut_x1
    if {$cut_x0 > $start} { lappend stretches [list $start $cut_x0] }
    set start [expr {max($start, $cut_x1)}]
  }
  if {$core_x1 > $start} { lappend stretches [list $start $core_x1] }

  foreach stretch $stretches {
    lassign $stretch x0 x1
    set width [expr {$x1 - $x0}]
    if {$width < $spare_min_stretch} continue
    set count [expr {int(ceil($width / $spare_pitch))}]
    for {set index 0} {$index < $count} {incr index} {
      set centre [expr {$x0 + ($index + 0.5) * $width / $count}]
      set site_row [spare_row [expr {round($y * $dbu)}]]
      set row_y [[$site_row getBBox] yMin]
      set orient [$site_row getOrient]
      set site [expr {round($site_width * $dbu)}]
      set x [expr {round(($centre - $group_width / 2) * $dbu / $site) * $site}]

      set prefix "spare_$groups"
      set high [odb::dbNet_create $block "${prefix}_high"]
      set low [odb::dbNet_create $block "${prefix}_low"]
      set inst [place_spare $tie_high "${prefix}_tiehi" $x $row_y $orient]
      [$inst findITerm H] connect $high
      incr x [$tie_high getWidth]
      foreach {kind master number tie} $spare_masters {
        for {set copy 0} {$copy < $number} {incr copy} {
          set inst [place_spare $master "${prefix}_${kind}_$copy" $x $row_y $orient]
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect [set $tie] }
          }
          incr x [$master getWidth]
        }
      }
      set inst [place_spare $tie_low "${prefix}_tielo" $x $row_y $orient]
      [$inst findITerm L] connect $low
      incr groups
    }
  }
}
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]
puts "spare cells: $groups groups of [format %.2f $group_width] um on a pitch of $spare_pitch um"

# electrical repair
estimate_parasitics -placement
repair_design
global_connect

# legal placement
detailed_placement
check_placement -verbose

# the spares keep their legal places through every later repair and legalization
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# checks
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set open_supply [lmap inst [$block getInsts] {
  set open [lmap iterm [$inst getITerms] { expr {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" ? 1 : [continue]} }]
  expr {$open ne {} ? [$inst getName] : [continue]}
}]
if {$open_supply ne {}} { error "[llength $open_supply] cells have an open supply pin, such as [lindex $open_supply 0]" }
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops }
puts $report
if {[string match *Warning* $report]} { error "the constraints leave paths untimed" }

# timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $out/place_timing.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/place_hold.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area

write_db $out/placed.odb
write_def $out/placed.def
write_verilog -remove_cells $tap_cell $out/placed.v
