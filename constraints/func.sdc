# core clock
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan held off
# scan_en only matters in the shift mode, so the functional mode holds it low.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so their derate is doubled
# A delay derate leaves their setup and hold checks as the view gives them, so the checks get the
# same 10% of their own.
set memories [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
set_timing_derate -early 1.10 -cell_check $memories
set_timing_derate -late 1.10 -cell_check $memories

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tuser* s_axis_tlast}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {m_axis_tready rst_n scan_en scan_in*}]
set_load 4 [get_ports s_axis_tready]
set_load 10 [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast done error}]
set_load 4 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# input stream, west edge
set west_in [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tuser* s_axis_tlast}]
set_input_delay {*}$outside -max $west_outside $west_in
set_input_delay {*}$outside -min 0 $west_in
set_output_delay {*}$outside -max $west_outside [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# output stream and status, east edge
set east_out [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast done error}]
set_output_delay {*}$outside -max $east_outside $east_out
set_output_delay {*}$outside -min 0 $east_out
set_input_delay {*}$outside -max $east_outside [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# scan chain ends
# The first and last flops of each chain are timed in every mode, as in the shift mode. Their
# budgets are their own and stay the same in both grades.
set_input_delay {*}$outside -max 355 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 445 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# reset
set_input_delay {*}$outside 0 [get_ports rst_n]
# rst_n asserts asynchronously and is released through the reset synchronizer, so it is
# bounded to one period from the pin instead of being timed to the clock, and has no hold check.
set_max_delay -ignore_clock_latency $core_clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
