source flow/settings.tcl
source flow/libraries.tcl

read_verilog $::env(SYNTH_DIR)/$design.v
link_design $design
read_constraints func

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }
proc snap {value step} { expr {round($value / $step) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# outline
# The die is the one fixed at RTL freeze. The cell and memory areas are summed to report the
# utilization that it gives.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set m $core_margin
set die_w $die_width
set die_h $die_height
set core [list $m $m [expr {$die_w - $m}] [expr {$die_h - $m}]]
lassign $core core_lx core_ly core_ux core_uy
initialize_floorplan -die_area [list 0 0 $die_w $die_h] -core_area $core -site $site
source $platform/openRoad/make_tracks.tcl
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $die_w $die_h [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# memories by store
proc memories_of {master scope} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "$scope.*" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {$found eq {}} { error "no $master under $scope" }
  lsort -dictionary $found
}
set kstore [memories_of $store_memory u_kstore]
set vstore [memories_of $store_memory u_vstore]
set score [memories_of fakeram7_256x32 u_softmax]
set corner_turn [memories_of fakeram7_256x256 u_corner_turn]
foreach store {kstore vstore} {
  if {[llength [set $store]] != $store_macros} { error "$store has [llength [set $store]] macros" }
}

# macro row along the north edge
# Pins lie on each memory's west edge (R0). The store banks stand in pairs, MY then R0, so that both
# pin edges face one channel, where the capture registers sit. The score memory faces the K store
# and the corner turn faces the V store, each across a channel of its own. The room that is left
# over is shared between the gap after the score memory and the corner turn's channel.
proc width_of {name} { um [[[$::block findInst $name] getMaster] getWidth] }
proc height_of {name} { um [[[$::block findInst $name] getMaster] getHeight] }
set bank_w [width_of [lindex $kstore 0]]
if {$store_layout eq "pairs"} {
  set store_w [expr {$store_macros * $bank_w + $store_macros / 2 * $store_channel + ($store_macros / 2 - 1) * $pair_gap}]
} else {
  set store_w [expr {$store_macros * $bank_w + ($store_macros - 1) * $store_channel}]
}
set fixed_w [expr {$west_offset + 2 * $store_w + $pin_channel + [width_of $score] + $pin_channel \
  + [width_of $corner_turn] + $core_margin}]
set spare [expr {$die_w - $fixed_w - 2 * $min_back_gap}]
if {$spare < 0} { error "the macro row is [format %.1f [expr {-$spare}]] um wider than the die" }
set back_gap [expr {$min_back_gap + $spare / 2}]

# y: the pins of a macro stay on M4 tracks when its origin is on a multiple of 2.16 um
set macro_step 2.16
proc place_memory {name x orientation {rounding snap_up}} {
  set y [snap_down [expr {$::core_uy - [height_of $name]}] $::macro_step]
  set x [expr {$::core_lx + [$rounding [expr {$x - $::core_lx}] $::site_width]}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$::block findInst $name] setPlacementStatus FIRM
  return [expr {$x + [width_of $name]}]
}
# The two pairs of a store stand back to back, a little apart: the memories draw M4 up to their
# edges, so abutting ones break the spacing rule. Where each macro has a channel of its own, every
# macro faces west, and the first one's channel is the gap before the store.
proc place_store {macros x} {
  if {$::store_layout eq "pairs"} {
    foreach {left right} $macros {
      if {$left ne [lindex $macros 0]} { set x [expr {$x + $::pair_gap}] }
      set x [place_memory $left $x MY]
      set x [place_memory $right [expr {$x + $::store_channel}] R0]
    }
  } else {
    foreach macro $macros {
      if {$macro ne [lindex $macros 0]} { set x [expr {$x + $::store_channel}] }
      set x [place_memory $macro $x R0]
    }
  }
  return $x
}
set x [place_store $kstore $west_offset]
set x [place_memory $score [expr {$x + $pin_channel}] R0]
set x [place_store $vstore [expr {$x + $back_gap}]]
place_memory $corner_turn [expr {$core_ux - [width_of $corner_turn]}] R0 snap_down

# rows and taps
# Rows stop short of each memory on every side, and a little further below it, where the routes
# from its pin channel turn into the logic band.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo_below

# root clock gate
# It sits on the row above the clock pin, so that the clock root that the stream registers share
# with the rest of the tree is one buffer long, and the gated tree starts at the pin.
set root_gate {}
foreach inst [$block getInsts] {
  if {[string match u_cg_root.* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend root_gate $inst
  }
}
if {[llength $root_gate] != 1} { error "found [llength $root_gate] root clock gates" }
$root_gate swapMaster [[ord::get_db] findMaster $clock_root_gate]
set gate_w [um [[$root_gate getMaster] getWidth]]
set gate_x [expr {$core_lx + [snap [expr {$die_w / 2 - $gate_w / 2 - $core_lx}] $site_width]}]
set gate_y [expr {$core_ly + 2 * $row_height}]
foreach row [$block getRows] {
  if {[um [[$row getBBox] yMin]] == $gate_y} { set gate_orient [$row getOrient] }
}
$root_gate setOrient $gate_orient
$root_gate setLocation [dbu $gate_x] [dbu $gate_y]
$root_gate setPlacementStatus FIRM

# pins
# Each side's ports are spread evenly in bit order, alternating between the side's layers.
proc place_side {ports side from to layers} {
  set count [llength $ports]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach port $ports {
    set at [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $side {
      west  { set location [list 0 $at] }
      east  { set location [list $::die_w $at] }
      south { set location [list $at 0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}
proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]
}

set west [concat [port_names {s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser*}] [port_names s_axis_tdata*]]
place_side $west west [expr {$core_ly + $pin_inset}] [expr {$core_uy - $pin_inset}] $pin_layers_side

# east pins stay below the corner turn, whose north-east corner they would have to route around
set turn_y [um [[[$block findInst $corner_turn] getBBox] yMin]]
set east [concat [port_names {m_axis_tvalid m_axis_tready m_axis_tlast done error}] [port_names m_axis_tdata*]]
place_side $east east [expr {$core_ly + $pin_inset}] [expr {$turn_y - $macro_halo_below - $pin_inset}] $pin_layers_side

# the clock enters at mid-south, with the reset and scan enable beside it
set middle [expr {$die_w / 2}]
place_side {rst_n core_clk scan_en} south [expr {$middle - 1.5}] [expr {$middle + 1.5}] $pin_layers_south

# each chain's ports sit at the foot of its strip of the die
set strip [expr {$die_w / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set foot [expr {($chain + 0.5) * $strip}]
  if {abs($foot - $middle) < 3} { set foot [expr {$foot - 3}] }
  place_side [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south [expr {$foot - 1}] [expr {$foot + 1}] $pin_layers_south
}

# checks
set unplaced [lmap port [$block getBTerms] { expr {[$port getFirstPinPlacementStatus] eq "NONE" ? [$port getName] : [continue]} }]
if {$unplaced ne {}} { error "ports without a place: $unplaced" }

write_db $out/floorplan.odb
write_def $out/floorplan.def
