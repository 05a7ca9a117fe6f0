include = "signoff/flambeau_attn_1g25.limits.toml"
name = "flambeau_attn_1g25"
design = "design_1g25.json"

[files]
synth = "build/1g25/synth/flambeau_attn.v"
def = "build/1g25/flow/final.def"
gds = "build/1g25/flow/final.gds"

# power: the workload's steady load window
# Static drop is fed at the package bumps, not over every strap. Each rail's bumps lie on a 50 um
# grid, VDD at (25 + 50i, 25 + 50j) and VSS at (50i, 50j) within the die, and each bump is moved to
# the nearest M9 strap of its rail. A bump's 16 um pad touches its strap along 14 um, given as five
# points (four in the top row of VSS, which reaches the die's edge).
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
sources.VDD = [
  ["M9", 21.28, 18.00], ["M9", 21.28, 21.50], ["M9", 21.28, 25.00], ["M9", 21.28, 28.50], ["M9", 21.28, 32.00],
  ["M9", 75.28, 18.00], ["M9", 75.28, 21.50], ["M9", 75.28, 25.00], ["M9", 75.28, 28.50], ["M9", 75.28, 32.00],
  ["M9", 129.28, 18.00], ["M9", 129.28, 21.50], ["M9", 129.28, 25.00], ["M9", 129.28, 28.50], ["M9", 129.28, 32.00],
  ["M9", 172.48, 18.00], ["M9", 172.48, 21.50], ["M9", 172.48, 25.00], ["M9", 172.48, 28.50], ["M9", 172.48, 32.00],
  ["M9", 226.48, 18.00], ["M9", 226.48, 21.50], ["M9", 226.48, 25.00], ["M9", 226.48, 28.50], ["M9", 226.48, 32.00],
  ["M9", 269.68, 18.00], ["M9", 269.68, 21.50], ["M9", 269.68, 25.00], ["M9", 269.68, 28.50], ["M9", 269.68, 32.00],
  ["M9", 21.28, 68.00], ["M9", 21.28, 71.50], ["M9", 21.28, 75.00], ["M9", 21.28, 78.50], ["M9", 21.28, 82.00],
  ["M9", 75.28, 68.00], ["M9", 75.28, 71.50], ["M9", 75.28, 75.00], ["M9", 75.28, 78.50], ["M9", 75.28, 82.00],
  ["M9", 129.28, 68.00], ["M9", 129.28, 71.50], ["M9", 129.28, 75.00], ["M9", 129.28, 78.50], ["M9", 129.28, 82.00],
  ["M9", 172.48, 68.00], ["M9", 172.48, 71.50], ["M9", 172.48, 75.00], ["M9", 172.48, 78.50], ["M9", 172.48, 82.00],
  ["M9", 226.48, 68.00], ["M9", 226.48, 71.50], ["M9", 226.48, 75.00], ["M9", 226.48, 78.50], ["M9", 226.48, 82.00],
  ["M9", 269.68, 68.00], ["M9", 269.68, 71.50], ["M9", 269.68, 75.00], ["M9", 269.68, 78.50], ["M9", 269.68, 82.00],
  ["M9", 21.28, 118.00], ["M9", 21.28, 121.50], ["M9", 21.28, 125.00], ["M9", 21.28, 128.50], ["M9", 21.28, 132.00],
  ["M9", 75.28, 118.00], ["M9", 75.28, 121.50], ["M9", 75.28, 125.00], ["M9", 75.28, 128.50], ["M9", 75.28, 132.00],
  ["M9", 129.28, 118.00], ["M9", 129.28, 121.50], ["M9", 129.28, 125.00], ["M9", 129.28, 128.50], ["M9", 129.28, 132.00],
  ["M9", 172.48, 118.00], ["M9", 172.48, 121.50], ["M9", 172.48, 125.00], ["M9", 172.48, 128.50], ["M9", 172.48, 132.00],
  ["M9", 226.48, 118.00], ["M9", 226.48, 121.50], ["M9", 226.48, 125.00], ["M9", 226.48, 128.50], ["M9", 226.48, 132.00],
  ["M9", 269.68, 118.00], ["M9", 269.68, 121.50], ["M9", 269.68, 125.00], ["M9", 269.68, 128.50], ["M9", 269.68, 132.00],
]
sources.VSS = [
  ["M9", 48.28, 43.00], ["M9", 48.28, 46.50], ["M9", 48.28, 50.00], ["M9", 48.28, 53.50], ["M9", 48.28, 57.00],
  ["M9", 102.28, 43.00], ["M9", 102.28, 46.50], ["M9", 102.28, 50.00], ["M9", 102.28, 53.50], ["M9", 102.28, 57.00],
  ["M9", 145.48, 43.00], ["M9", 145.48, 46.50], ["M9", 145.48, 50.00], ["M9", 145.48, 53.50], ["M9", 145.48, 57.00],
  ["M9", 199.48, 43.00], ["M9", 199.48, 46.50], ["M9", 199.48, 50.00], ["M9", 199.48, 53.50], ["M9", 199.48, 57.00],
  ["M9", 253.48, 43.00], ["M9", 253.48, 46.50], ["M9", 253.48, 50.00], ["M9", 253.48, 53.50], ["M9", 253.48, 57.00],
  ["M9", 296.68, 43.00], ["M9", 296.68, 46.50], ["M9", 296.68, 50.00], ["M9", 296.68, 53.50], ["M9", 296.68, 57.00],
  ["M9", 48.28, 93.00], ["M9", 48.28, 96.50], ["M9", 48.28, 100.00], ["M9", 48.28, 103.50], ["M9", 48.28, 107.00],
  ["M9", 102.28, 93.00], ["M9", 102.28, 96.50], ["M9", 102.28, 100.00], ["M9", 102.28, 103.50], ["M9", 102.28, 107.00],
  ["M9", 145.48, 93.00], ["M9", 145.48, 96.50], ["M9", 145.48, 100.00], ["M9", 145.48, 103.50], ["M9", 145.48, 107.00],
  ["M9", 199.48, 93.00], ["M9", 199.48, 96.50], ["M9", 199.48, 100.00], ["M9", 199.48, 103.50], ["M9", 199.48, 107.00],
  ["M9", 253.48, 93.00], ["M9", 253.48, 96.50], ["M9", 253.48, 100.00], ["M9", 253.48, 103.50], ["M9", 253.48, 107.00],
  ["M9", 296.68, 93.00], ["M9", 296.68, 96.50], ["M9", 296.68, 100.00], ["M9", 296.68, 103.50], ["M9", 296.68, 107.00],
  ["M9", 48.28, 143.00], ["M9", 48.28, 146.50], ["M9", 48.28, 150.00], ["M9", 48.28, 153.50],
  ["M9", 102.28, 143.00], ["M9", 102.28, 146.50], ["M9", 102.28, 150.00], ["M9", 102.28, 153.50],
  ["M9", 145.48, 143.00], ["M9", 145.48, 146.50], ["M9", 145.48, 150.00], ["M9", 145.48, 153.50],
  ["M9", 199.48, 143.00], ["M9", 199.48, 146.50], ["M9", 199.48, 150.00], ["M9", 199.48, 153.50],
  ["M9", 253.48, 143.00], ["M9", 253.48, 146.50], ["M9", 253.48, 150.00], ["M9", 253.48, 153.50],
  ["M9", 296.68, 143.00], ["M9", 296.68, 146.50], ["M9", 296.68, 150.00], ["M9", 296.68, 153.50],
]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/grade_1g25.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1g25.sdc", "constraints/shift.sdc"]

# ports beside the locked stream budgets
[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.445]
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
load_ff = 4.0

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"

# the stream ports keep their functional budgets while shifting
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "done"
modes = ["shift"]
output_ns = [0.0, 0.445]
load_ff = 10.0

[[timing.port]]
name = "error"
modes = ["shift"]
output_ns = [0.0, 0.445]
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and are stitched into chains after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is an outside pin, synchronized by the two-flop reset_sync before it reaches any other register"

# scan_en is timed in the shift mode rather than held at 1, so the first flop's data input is live there too
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.sync"]
modes = ["shift"]
reason = "rst_n is held high while the chains shift, and reaches only the two-flop reset_sync, as in the functional mode"

# views that the top reads, committed by make views-1g25
[[rebuilt]]
committed = "views/1g25/*.lef"
built = "build/1g25/handoff/*.lef"

[[rebuilt]]
committed = "views/1g25/*.lib"
built = "build/1g25/handoff/*.lib"

# the SS model loses the setup arc of its first constrained input
[[fault]]
name = "model_without_setup_arc"
build = '''python3 -c "import re; p = 'views/1g25/flambeau_attn_1g25_ss.lib'; text = open(p).read(); arc = re.compile(r'( +)timing\(\) \{\n +related_pin : .core_clk.;\n +timing_type : setup_rising;.*?\n\1\}\n', re.S); open(p, 'w').write(arc.sub('', text, count=1))"'''
command = "make check-model-ss-1g25"
says = "has no input setup slack in the model"
needs = ["build/1g25/flow/final.v", "build/1g25/flow/final.spef"]

# one pin of the grade's LEF moves by one track
[[fault]]
name = "footprint_pin_moved"
build = '''python3 -c "import re; p = 'views/1g25/flambeau_attn.lef'; text = open(p).read(); open(p, 'w').write(re.sub(r'(PIN m_axis_tready\n.*?RECT\s+)([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+)', lambda m: m.group(1) + ' '.join([m.group(2), '%.3f' % (float(m.group(3)) + 0.216), m.group(4), '%.3f' % (float(m.group(5)) + 0.216)]), text, count=1, flags=re.S))"'''
command = "make check-footprint-1g25"
says = "differs from the 1.125 GHz block"

# one spare group is taken out of the final layout
[[fault]]
name = "spare_group_removed"
build = "sed -i '/^ *- spare_87_/d' build/1g25/flow/final.def"
command = "make check-spares-1g25"
says = "beyond 25 um"
needs = ["build/1g25/flow/final.def"]

# the released layout's digest is changed, as if the rebuilt layout were another
[[fault]]
name = "layout_digest_changed"
build = "echo 0000000000000000000000000000000000000000000000000000000000000000 > eco/layout_1g25.sha256"
command = "make layout-digest-1g25"
says = "is not the released layout"
needs = ["build/1g25/flow/final.def"]

# the root buffer and the root gate at their smallest, as if the trunk were built of weak cells
[[fault]]
name = "clock_root_weakened"
build = '''sed -i -e 's/^ BUFx12_ASAP7_75t_SL clkbuf_0_core_clk / BUFx2_ASAP7_75t_L clkbuf_0_core_clk /' -e 's/^ ICGx8DC_ASAP7_75t_SL \\u_cg_root.u_icg / ICGx1_ASAP7_75t_L \\u_cg_root.u_icg /' build/1g25/flow/final.v'''
command = "make check-clock-1g25"
says = "over 40 ps"
needs = ["build/1g25/flow/final.v", "build/1g25/flow/final.spef"]

# the final layout loses the hold cell that its path needs most
[[fault]]
name = "needed_hold_cell_removed"
build = "make remove-needed-hold-cell-1g25"
command = "make check-hold-cells-1g25"
says = "hold under the margin"
needs = ["build/1g25/flow/routed.odb", "build/1g25/flow/final.spef"]
