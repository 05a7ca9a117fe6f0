source flow/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [expr {[$die xMax] / double($dbu)}]
set die_y [expr {[$die yMax] / double($dbu)}]
set area [list 0 0 $die_x $die_y]

# placed: memories and the density of the cells, with the supply mesh on M9
# routed: memories, cells, the supply mesh from M7 up and the pins, without signal wires
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
if {[info exists ::env(PICTURE_ROUTED)]} {
  # Pin markers are drawn only for visible nets on visible layers, so the signal nets stay
  # visible and their wires are hidden by shape type instead.
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Shape Types/Special Routing/Vias" visible false
  gui::set_display_controls "Shape Types/Pin Names" visible true

  # pins
  set pin_layers [concat $pin_layers_side $pin_layers_south]
  foreach layer $pin_layers {
    gui::set_display_controls "Layers/$layer" visible true
    gui::set_display_controls "Layers/$layer" color white
  }

  # The supply straps on the pin layers would cover the core in fine lines, so they are
  # removed from the loaded block, which is never written.
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [lsearch $pin_layers [[$box getTechLayer] getName]] >= 0} {
          odb::dbSBox_destroy $box
        }
      }
    }
  }

  # supply mesh
  set supply_colors {M7 "#ff70d0" M8 "#ff7a50" M9 "#ff3030"}
  foreach {layer color} $supply_colors {
    gui::set_display_controls "Layers/$layer" visible true
    gui::set_display_controls "Layers/$layer" color $color
  }

  # memories, logic and spare groups
  # The gui draws highlight group 7 in blue, group 1 in yellow and group 0 in green.
  set memory_group 7
  set cell_group 1
  set spare_group 0
  set spare_boxes {}
  set unit_labels {u_kstore K u_vstore V u_softmax score u_corner_turn {corner turn}}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
      gui::highlight_inst [$inst getName] $spare_group
      dict lappend spare_boxes $group [$inst getBBox]
    } elseif {[$master getType] eq "CORE"} {
      gui::highlight_inst [$inst getName] $cell_group
    } elseif {[$master isBlock]} {
      gui::highlight_inst [$inst getName] $memory_group
      set name [$inst getName]
      set unit [lindex [split $name .] 0]
      set text [expr {[dict exists $unit_labels $unit] ? [dict get $unit_labels $unit] : [$master getName]}]
      if {[regexp {g_(?:bank|macro)\\?\[([0-9]+)\\?\]} $name -> bank]} {
        append text $bank
      }
      set box [$inst getBBox]
      add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] -color white -size 10 $text
    }
  }

  # A group is one row high, under a pixel here, so a mark is drawn on each.
  dict for {group boxes} $spare_boxes {
    set x [expr {([tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] + [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]) / 2.0 / $dbu}]
    set y [expr {([tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] + [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]) / 2.0 / $dbu}]
    add_label -position [list $x $y] -color "#00ff00" -size 12 "+"
  }

  # legend above the die, where no pins are placed
  set legend_y [expr {$die_y + 6.0}]
  set legend {
    0.02 "#5070ff" memories
    0.15 yellow "standard cells"
    0.31 "#00ff00" "spare groups"
    0.46 "#ff3030" "M9"
    0.52 "#ff7a50" "M8"
    0.58 "#ff70d0" "M7 supply straps"
    0.84 white "pins"
  }
  foreach {fraction color text} $legend {
    add_label -position [list [expr {$fraction * $die_x}] $legend_y] -anchor "left center" -color $color -size 10 $text
  }

  # the pin markers stand outside the die
  set margin 8.0
  set area [list -$margin -$margin [expr {$die_x + $margin}] [expr {$die_y + $margin + 6.0}]]
} else {
  gui::set_display_controls "Layers/M9" visible true
  gui::set_heatmap Placement GridX 5
  gui::set_heatmap Placement GridY 5
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}

# without an area the image is empty in a session that has no window
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
