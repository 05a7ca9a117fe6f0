source flow/settings.tcl

# typical libraries, as for the sign-off's power
set lib_dir $platform/lib/NLDM
foreach vt $vt_flavours {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*]
  }
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_TT_nldm_*.lib*]
foreach memory $memories {
  read_liberty $lib_dir/$memory.lib
}

# netlist and parasitics
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}
if {$::env(POWER_SPEF) ne ""} {
  read_verilog $::env(POWER_NETLIST)
  link_design $design
  read_spef $::env(POWER_SPEF)
  set ::clock_tree_built 1
  read_constraints func
} else {
  read_def $::env(POWER_DEF)
  read_constraints func
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# activity of the window
read_saif -scope power_top/bench/dut $::env(POWER_SAIF)
report_activity_annotation -report_unannotated
report_power
report_power -format json -digits 6 > $::env(POWER_REPORT)
