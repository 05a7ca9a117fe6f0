set corners {slow fast}
source flow/settings.tcl
source flow/libraries.tcl
read_db $out/routed.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# parasitics
# The kit has one set of extraction rules, which serves both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach corner $corners {
  read_spef -corner $corner $out/final.spef
}

# constraints again on the extracted wires, which move the mean clock arrival
read_constraints func
set_propagated_clock [all_clocks]
write_sdc $out/final.sdc

# timing at both corners
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $out/final_timing.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $out/final_hold.txt
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# insertion delay, skew and port skew at both corners
set ::env(CLOCK_REPORT) $out/final_clock.txt
source scripts/clock_report.tcl
