# deliberate fault for check-hold-cells: the final layout loses the hold cell whose path would
# fall furthest under the margin without it, and is routed and extracted again
set corners {slow fast}
source flow/settings.tcl
source flow/libraries.tcl
read_db $out/routed.odb
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $out/final.spef
read_constraints func
set_propagated_clock [all_clocks]

set needed ""
set least 1e30
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} continue
  set path [lindex [find_timing_paths -through [get_pins $name/A] -scenes fast -path_delay min] 0]
  if {$path eq ""} continue
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if {$pin eq "$name/A"} { set in [get_property $point arrival] }
    if {$pin eq "$name/Y"} { set out_time [get_property $point arrival] }
  }
  set spare [expr {[get_property $path slack] - ($out_time - $in)}]
  if {$spare < $least} {
    set least $spare
    set needed $name
  }
}
if {$needed eq ""} { error "no hold cell in $out/routed.odb" }
puts "removing $needed, whose path keeps about [format %.1f $least] ps without it"

global_route -start_incremental
set driver [[[[ord::get_db_block] findInst $needed] findITerm A] getNet]
set driver_name [$driver getName]
remove_buffers $needed
set net [[ord::get_db_block] findNet $driver_name]
if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
global_route -end_incremental
detailed_route -verbose 0
if {[drt::detailed_route_num_drvs] > 0} { error "detailed route after the removal left violations" }

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
write_db $out/routed.odb
write_def $out/final.def
