source flow/settings.tcl
source flow/libraries.tcl
read_db $out/floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 are doubled on M2, as in the kit's own grid. M5 and M6 straps carry the rows up to
# M7, and the mesh on M8 and M9 feeds the block from its supply pins on M9.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign [set [string tolower $layer]_strap] width spacing pitch offset
  set nets [expr {[dict exists $strap_nets $layer] ? [list -nets [dict get $strap_nets $layer]] : {}}]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset {*}$nets
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default cut arrays break the via spacing rules above M6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# memory grids
# The memories' supply pins are M4 straps across each macro, joined by M5 straps over it.
define_pdn_grid -name memories -macro -cells $memories -voltage_domains CORE -halo $macro_halo
lassign $macro_m5_strap width spacing pitch offset
add_pdn_stripe -grid memories -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# checks
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $out/pdn.odb
write_def $out/pdn.def
