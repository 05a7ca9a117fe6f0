set design flambeau_attn
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(FLOW_DIR)

# constraints of a mode, after the period and port budgets of the speed grade
proc read_constraints {mode} {
  read_sdc $::env(GRADE_SDC)
  read_sdc constraints/$mode.sdc
}

# libraries
set vt_flavours {L SL}
set memories {fakeram_256x128 fakeram7_256x32 fakeram7_256x256}
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# floorplan
# The outline was fixed at RTL freeze (commit fd71ee7) from 7,767.9 um2 of synthesized cells and
# 14,380.0 um2 of memories at 47% utilization in a 2:1 die: 567 rows of 0.27 um and two 1.08 um margins.
set utilization 0.47
set utilization_tolerance 0.005
set aspect 2.0
set core_margin 1.08
set die_width 310.500
set die_height 155.250
set store_memory fakeram_256x128
set store_macros 4
set store_layout pairs
set west_offset 20.0
set pin_channel 12.0
set pair_gap 0.54
set min_back_gap 10.0
set macro_halo 1.0
set macro_halo_below 2.16
set channel_density 60
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# pins
set pin_layers_side {M4 M6}
set pin_layers_south {M5}
set pin_inset 2.0

# routing
set signal_layers M2-M7
set clock_layers M6-M7
set supply_pin_layer M9

# power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {0.12 0.072 5.4 0.300}
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.4 21.6 2.0}
set m8_strap {2.0 3.4 10.8 4.0}
set m9_strap {2.0 3.4 10.8 4.0}
set macro_m5_strap {0.12 0.072 2.16 0.6}
set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch 0.114
set strap_nets {}

# scan
set chains 12
set scan_cells {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set scan_band 2.16
set scan_buffer BUFx4_ASAP7_75t_L
set scan_fanout 32

# placement
set place_density 0.60

# spare cells
# A group holds the gates that a change of control logic needs, with a buffer to repeat a long wire,
# delay cells for hold and its own tie cells. The gates' inputs are tied so that both tie cells have
# loads. There is no spare flop.
set spare_pitch 21.6
set spare_min_stretch 8.0
set spare_cells {
  inv INVx2_ASAP7_75t_L 2 low
  nand2 NAND2x1_ASAP7_75t_L 3 high
  nor2 NOR2x1_ASAP7_75t_L 3 low
  aoi21 AOI21x1_ASAP7_75t_L 2 high
  oai21 OAI21x1_ASAP7_75t_L 2 high
  xor2 XOR2x1_ASAP7_75t_L 1 low
  buf BUFx2_ASAP7_75t_L 2 low
  delay HB3xp67_ASAP7_75t_L 2 low
}
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_tie_low TIELOx1_ASAP7_75t_L

# clock tree
# The tree is built of SLVT buffers, which cut the insertion at SS by about 25 ps against LVT ones
# for 0.2 mW more at TT, on M6 and M7 at double spacing. BUFx4 stays in the list: without it the
# leaves take larger buffers for 0.5 mW more. The tree is balanced behind a BUFx24 at the pin, which
# is then made a BUFx12. The delay buffers of the PV chunk gates stay LVT, for their offset. A leaf
# more than clock_leaf_early ps ahead of the mean of the balanced registers on global routes gets a
# buffer ahead of its registers.
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_root_final BUFx12_ASAP7_75t_SL
set clock_root_gate ICGx8DC_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_wire_layer M7
set clock_ndr full
set clock_memory_buffer BUFx12_ASAP7_75t_SL
set clock_memory_lead_levels 1
set clock_delayed_gates {u_pv_array.g_lane*.u_lane.g_chunk*.u_cg_chunk.u_icg}
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_leaf_early 10
set clock_leaf_buffer BUFx6f_ASAP7_75t_SL
set clock_max_skew 40
set clock_max_slew 60
set clock_cluster_size 24
set clock_cluster_diameter 30

# repair after the tree
# Setup is held to +30.5 ps at SS in sign-off, which reads about 0.6 ps above the flow's extraction.
set setup_margin 40
set routed_setup_margin 35
set routed_hold_margin 10.5
set routed_hold_margin_ports 14.0
# The setup repair on global routes sizes every path near its aim in one pass when an end stands
# under it, thousands of cells for a few ends. A level that sets this takes the repair's steps that
# change a few cells at a time instead. Off unless a level turns it on.
set route_repair_few_cells 0
set port_buffer BUFx2_ASAP7_75t_L

# power recovery after the routed repair
# Off unless a level turns it on. SLVT cells of the logic whose paths keep more than the step over
# the margin become LVT, the steps from the most slack down.
set power_recovery 0
set recovery_margin $routed_setup_margin
set recovery_steps {60 40 25 15 8 3}
# After the swaps, cells of the logic whose paths keep more than the step over the margin take the
# next smaller drive of the same function and threshold, the steps from the most slack down. Off
# unless a level turns it on.
set recovery_sizing 0
set sizing_steps {60 40 25 15 8}
set sizing_rounds 8
set hold_cells {HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# routing
set layer_adjustments {M2 0.50 M3 0.30 M4 0.20 M5 0.15 M6 0.15 M7 0.15}

# finishing
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# derivatives
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "compact"} {
  source flow/compact.tcl
}
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "kv256"} {
  source flow/kv256.tcl
}

# the stores' pin channels are as wide as the others unless a level sets them apart
if {![info exists store_channel]} {
  set store_channel $pin_channel
}
