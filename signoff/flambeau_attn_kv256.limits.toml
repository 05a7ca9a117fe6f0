kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the static drop analysis: six macros, the K and V stores in 256x256
[power]
macro_mw.fakeram7_256x256 = 5.5
macro_mw.fakeram7_256x32 = 1.2

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# input stream, west edge
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# output stream and status, east edge
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "done"
modes = ["func"]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "error"
modes = ["func"]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# query row against 196 keys at 16 lanes
[[goal]]
figure = "bench_row_cycles"
max = 832

# temporal row: F = 8 keys in one group of 16 lanes
[[goal]]
figure = "bench_temporal_row_cycles"
max = 64

# outline of the 1.125 GHz grade, whose footprint the memory derivative keeps: 310.500 x 155.250 um
[[goal]]
figure = "die_area_um2"
min = 48205.0
max = 48205.3

# power budget of release 1.4 at 1.125 GHz: total power at TT on the workload
[[goal]]
figure = "power_mw"
max = 87.5
