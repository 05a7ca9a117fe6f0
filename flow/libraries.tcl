set lib_dir $platform/lib/NLDM

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}

# timing corners
# Placement is timed at the slow corner alone. From the clock tree on, the fast corner is read too,
# so that hold is repaired at both; the memories have one typical view, which serves both corners.
if {![info exists corners]} { set corners {slow} }
set corner_libraries {slow SS fast FF}
if {[llength $corners] > 1} { define_corners {*}$corners }
foreach corner $corners {
  set process [dict get $corner_libraries $corner]
  set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt $vt_flavours {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty {*}$scene [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*]
    }
  }
  read_liberty {*}$scene [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_*.lib*]
  foreach memory $memories {
    read_liberty {*}$scene $lib_dir/$memory.lib
  }
}

# cells as in synthesis, with the RVT library read only for the ports' driving cell
set dont_use_cells {*_ASAP7_75t_R DFFHQx4_* DFFLQx4_* *xp*_ASAP7_* *x1p*_ASAP7_* DHL* DLL*}
set_dont_use $dont_use_cells

# hold repair with the kit's delay cells
# The delay cells are barred with the other thin cells, so hold repair took chains of BUFx2 and
# BUFx4 (12 and 17 ps each at FF). For hold repair alone the buffers are barred and HB3 and HB4
# freed, which give 23 and 30 ps a cell for the area of a BUFx2 and a BUFx4.
proc with_hold_cells {script} {
  set buffers {BUF*_ASAP7_75t_L BUF*_ASAP7_75t_SL}
  set_dont_use $buffers
  unset_dont_use $::hold_cells
  uplevel 1 $script
  unset_dont_use $buffers
  set_dont_use $::dont_use_cells
}

# wire values
source $platform/setRC.tcl
# the kit gives M8 and M9 no resistance, which stops the grid checks
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
