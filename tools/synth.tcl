# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
set out [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# slow corner libraries
# LVT comes first as the base flavour, and SLVT serves the paths that need it.
foreach vt {L SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
  }
}

# the port driver of the constraints is an RVT buffer
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]

# memories last, since the first library sets the units
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_256x256} {
  read_liberty $lib_dir/$macro.lib
}
read_lef $env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# cell choice
# Every flop must have a scan twin (DFFHQN to SDFH), so the Q-output flops are barred.
# The thin xp and x1p cells are barred as in the kit's own flow, for pin access.
set_dont_use {*_ASAP7_75t_R DFFHQx4_* DFFLQx4_* SDF* *xp*_ASAP7_* *x1p*_ASAP7_* DHL* DLL*}
set_thread_count 4

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units stay apart in the netlist's names, but logic is optimised across their ports
set_keep_hierarchy -all -across

# defines of the level's design description
foreach name [expr {[info exists env(DEFINES)] ? $env(DEFINES) : {}}] {
  read_rtl -define $name
}
read_rtl -top flambeau_attn {*}$sources
link_design

# clock gates
# A gate whose enable is tied high would be removed as a plain wire.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
write_netlist -flat -paths $out/flambeau_attn.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_cell_usage -flat > $out/cells_flat.txt
report_estimate > $out/estimate.txt
report_checks -group_path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
