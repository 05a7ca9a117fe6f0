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

# memories, the spare groups, the spares that the patch uses and its nets
# The gui draws highlight group 7 in blue, group 0 in green and group 4 in red.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Blockages/*" visible false
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    gui::highlight_inst [$inst getName] 7
  } elseif {[string match spare_* [$inst getName]]} {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [string match eco_* [[$iterm getNet] getName]]} { set used 1 }
    }
    gui::highlight_inst [$inst getName] [expr {$used ? 4 : 0}]
  }
}
foreach net [$block getNets] {
  if {[string match eco_* [$net getName]]} { gui::highlight_net [$net getName] 4 }
}

# the registers at both ends
proc mark {name text} {
  set box [[$::block findInst $name] getBBox]
  add_label -position [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu) - 4.0}]] \
    -anchor "top center" -color white -size 10 $text
}
mark {u_layer_ctrl.state\[1\]$_DFFE_PP_} "state, abort_wait"
mark {u_axis_out.out_m_full$_DFF_P_} "out_m_full"
mark {u_axis_out.out_s_full$_DFF_P_} "out_s_full"
mark {u_axis_out.done$_SDFF_PP0_} "done"

set legend_y [expr {$die_y + 6.0}]
foreach {fraction color text} {0.02 "#5070ff" memories 0.18 "#00ff00" "spare groups" 0.38 "#ff3030" "spares and nets of the ECO"} {
  add_label -position [list [expr {$fraction * $die_x}] $legend_y] -anchor "left center" -color $color -size 10 $text
}
save_image -area [list -8.0 -8.0 [expr {$die_x + 8.0}] [expr {$die_y + 14.0}]] -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
