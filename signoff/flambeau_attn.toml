include = "signoff/flambeau_attn.limits.toml"
design = "design.json"

[files]
synth = "build/synth/flambeau_attn.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# power: the workload's steady load window
# Static drop is fed at the package bumps, not over every strap. The bumps stand on every second M9
# strap of their rail (43.2 um apart) in rows 50 um apart, the two rails' rows offset by half a row
# and by one strap. A bump's 16 um pad touches its strap along 14 um, given as five points.
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
sources.VDD = [
  ["M9", 8.28, 18.00], ["M9", 8.28, 21.50], ["M9", 8.28, 25.00], ["M9", 8.28, 28.50], ["M9", 8.28, 32.00],
  ["M9", 51.48, 18.00], ["M9", 51.48, 21.50], ["M9", 51.48, 25.00], ["M9", 51.48, 28.50], ["M9", 51.48, 32.00],
  ["M9", 94.68, 18.00], ["M9", 94.68, 21.50], ["M9", 94.68, 25.00], ["M9", 94.68, 28.50], ["M9", 94.68, 32.00],
  ["M9", 137.88, 18.00], ["M9", 137.88, 21.50], ["M9", 137.88, 25.00], ["M9", 137.88, 28.50], ["M9", 137.88, 32.00],
  ["M9", 181.08, 18.00], ["M9", 181.08, 21.50], ["M9", 181.08, 25.00], ["M9", 181.08, 28.50], ["M9", 181.08, 32.00],
  ["M9", 224.28, 18.00], ["M9", 224.28, 21.50], ["M9", 224.28, 25.00], ["M9", 224.28, 28.50], ["M9", 224.28, 32.00],
  ["M9", 267.48, 18.00], ["M9", 267.48, 21.50], ["M9", 267.48, 25.00], ["M9", 267.48, 28.50], ["M9", 267.48, 32.00],
  ["M9", 8.28, 68.00], ["M9", 8.28, 71.50], ["M9", 8.28, 75.00], ["M9", 8.28, 78.50], ["M9", 8.28, 82.00],
  ["M9", 51.48, 68.00], ["M9", 51.48, 71.50], ["M9", 51.48, 75.00], ["M9", 51.48, 78.50], ["M9", 51.48, 82.00],
  ["M9", 94.68, 68.00], ["M9", 94.68, 71.50], ["M9", 94.68, 75.00], ["M9", 94.68, 78.50], ["M9", 94.68, 82.00],
  ["M9", 137.88, 68.00], ["M9", 137.88, 71.50], ["M9", 137.88, 75.00], ["M9", 137.88, 78.50], ["M9", 137.88, 82.00],
  ["M9", 181.08, 68.00], ["M9", 181.08, 71.50], ["M9", 181.08, 75.00], ["M9", 181.08, 78.50], ["M9", 181.08, 82.00],
  ["M9", 224.28, 68.00], ["M9", 224.28, 71.50], ["M9", 224.28, 75.00], ["M9", 224.28, 78.50], ["M9", 224.28, 82.00],
  ["M9", 267.48, 68.00], ["M9", 267.48, 71.50], ["M9", 267.48, 75.00], ["M9", 267.48, 78.50], ["M9", 267.48, 82.00],
  ["M9", 8.28, 118.00], ["M9", 8.28, 121.50], ["M9", 8.28, 125.00], ["M9", 8.28, 128.50], ["M9", 8.28, 132.00],
  ["M9", 51.48, 118.00], ["M9", 51.48, 121.50], ["M9", 51.48, 125.00], ["M9", 51.48, 128.50], ["M9", 51.48, 132.00],
  ["M9", 94.68, 118.00], ["M9", 94.68, 121.50], ["M9", 94.68, 125.00], ["M9", 94.68, 128.50], ["M9", 94.68, 132.00],
  ["M9", 137.88, 118.00], ["M9", 137.88, 121.50], ["M9", 137.88, 125.00], ["M9", 137.88, 128.50], ["M9", 137.88, 132.00],
  ["M9", 181.08, 118.00], ["M9", 181.08, 121.50], ["M9", 181.08, 125.00], ["M9", 181.08, 128.50], ["M9", 181.08, 132.00],
  ["M9", 224.28, 118.00], ["M9", 224.28, 121.50], ["M9", 224.28, 125.00], ["M9", 224.28, 128.50], ["M9", 224.28, 132.00],
  ["M9", 267.48, 118.00], ["M9", 267.48, 121.50], ["M9", 267.48, 125.00], ["M9", 267.48, 128.50], ["M9", 267.48, 132.00],
]
sources.VSS = [
  ["M9", 26.68, 43.00], ["M9", 26.68, 46.50], ["M9", 26.68, 50.00], ["M9", 26.68, 53.50], ["M9", 26.68, 57.00],
  ["M9", 69.88, 43.00], ["M9", 69.88, 46.50], ["M9", 69.88, 50.00], ["M9", 69.88, 53.50], ["M9", 69.88, 57.00],
  ["M9", 113.08, 43.00], ["M9", 113.08, 46.50], ["M9", 113.08, 50.00], ["M9", 113.08, 53.50], ["M9", 113.08, 57.00],
  ["M9", 156.28, 43.00], ["M9", 156.28, 46.50], ["M9", 156.28, 50.00], ["M9", 156.28, 53.50], ["M9", 156.28, 57.00],
  ["M9", 199.48, 43.00], ["M9", 199.48, 46.50], ["M9", 199.48, 50.00], ["M9", 199.48, 53.50], ["M9", 199.48, 57.00],
  ["M9", 242.68, 43.00], ["M9", 242.68, 46.50], ["M9", 242.68, 50.00], ["M9", 242.68, 53.50], ["M9", 242.68, 57.00],
  ["M9", 285.88, 43.00], ["M9", 285.88, 46.50], ["M9", 285.88, 50.00], ["M9", 285.88, 53.50], ["M9", 285.88, 57.00],
  ["M9", 26.68, 93.00], ["M9", 26.68, 96.50], ["M9", 26.68, 100.00], ["M9", 26.68, 103.50], ["M9", 26.68, 107.00],
  ["M9", 69.88, 93.00], ["M9", 69.88, 96.50], ["M9", 69.88, 100.00], ["M9", 69.88, 103.50], ["M9", 69.88, 107.00],
  ["M9", 113.08, 93.00], ["M9", 113.08, 96.50], ["M9", 113.08, 100.00], ["M9", 113.08, 103.50], ["M9", 113.08, 107.00],
  ["M9", 156.28, 93.00], ["M9", 156.28, 96.50], ["M9", 156.28, 100.00], ["M9", 156.28, 103.50], ["M9", 156.28, 107.00],
  ["M9", 199.48, 93.00], ["M9", 199.48, 96.50], ["M9", 199.48, 100.00], ["M9", 199.48, 103.50], ["M9", 199.48, 107.00],
  ["M9", 242.68, 93.00], ["M9", 242.68, 96.50], ["M9", 242.68, 100.00], ["M9", 242.68, 103.50], ["M9", 242.68, 107.00],
  ["M9", 285.88, 93.00], ["M9", 285.88, 96.50], ["M9", 285.88, 100.00], ["M9", 285.88, 103.50], ["M9", 285.88, 107.00],
  ["M9", 26.68, 143.00], ["M9", 26.68, 146.50], ["M9", 26.68, 150.00], ["M9", 26.68, 153.50],
  ["M9", 69.88, 143.00], ["M9", 69.88, 146.50], ["M9", 69.88, 150.00], ["M9", 69.88, 153.50],
  ["M9", 113.08, 143.00], ["M9", 113.08, 146.50], ["M9", 113.08, 150.00], ["M9", 113.08, 153.50],
  ["M9", 156.28, 143.00], ["M9", 156.28, 146.50], ["M9", 156.28, 150.00], ["M9", 156.28, 153.50],
  ["M9", 199.48, 143.00], ["M9", 199.48, 146.50], ["M9", 199.48, 150.00], ["M9", 199.48, 153.50],
  ["M9", 242.68, 143.00], ["M9", 242.68, 146.50], ["M9", 242.68, 150.00], ["M9", 242.68, 153.50],
  ["M9", 285.88, 143.00], ["M9", 285.88, 146.50], ["M9", 285.88, 150.00], ["M9", 285.88, 153.50],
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
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# views that the top reads, committed by make views
[[rebuilt]]
committed = "views/*.lef"
built = "build/handoff/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/handoff/*.lib"

# the SS model loses the setup arc of its first constrained input
[[fault]]
name = "model_without_setup_arc"
build = '''python3 -c "import re; p = 'views/flambeau_attn_ss.lib'; text = open(p).read(); arc = re.compile(r'( +)timing\(\) \{\n +related_pin : .core_clk.;\n +timing_type : setup_rising;.*?\n\1\}\n', re.S); open(p, 'w').write(arc.sub('', text, count=1))"'''
command = "make check-model-ss"
says = "has no input setup slack in the model"
needs = ["build/flow/final.v", "build/flow/final.spef"]
