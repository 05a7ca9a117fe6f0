include = "signoff/flambeau_attn_compact.limits.toml"
name = "flambeau_attn_compact"
design = "design.json"

[files]
synth = "build/compact/synth/flambeau_attn.v"
def = "build/compact/flow/final.def"
gds = "build/compact/flow/final.gds"

# power: the workload's steady load window
# Static drop is fed at the package bumps, not over every strap. Each rail's bumps lie on a 50 um
# grid, VDD at (25 + 50i, 25 + 50j) and VSS at (50i, 50j) within the die, and each bump is moved to
# the nearest M9 strap of its rail. A bump's 16 um pad touches its strap along 14 um, given as five
# points, and four in the top row of VDD, which reaches the die's edge. The points are written by
# scripts/bump_feed.py from the M9 straps of build/compact/flow/pdn.def.
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
sources.VDD = [
  ["M9", 30.28, 18.00], ["M9", 30.28, 21.50], ["M9", 30.28, 25.00], ["M9", 30.28, 28.50], ["M9", 30.28, 32.00],
  ["M9", 73.48, 18.00], ["M9", 73.48, 21.50], ["M9", 73.48, 25.00], ["M9", 73.48, 28.50], ["M9", 73.48, 32.00],
  ["M9", 127.48, 18.00], ["M9", 127.48, 21.50], ["M9", 127.48, 25.00], ["M9", 127.48, 28.50], ["M9", 127.48, 32.00],
  ["M9", 170.68, 18.00], ["M9", 170.68, 21.50], ["M9", 170.68, 25.00], ["M9", 170.68, 28.50], ["M9", 170.68, 32.00],
  ["M9", 224.68, 18.00], ["M9", 224.68, 21.50], ["M9", 224.68, 25.00], ["M9", 224.68, 28.50], ["M9", 224.68, 32.00],
  ["M9", 30.28, 68.00], ["M9", 30.28, 71.50], ["M9", 30.28, 75.00], ["M9", 30.28, 78.50], ["M9", 30.28, 82.00],
  ["M9", 73.48, 68.00], ["M9", 73.48, 71.50], ["M9", 73.48, 75.00], ["M9", 73.48, 78.50], ["M9", 73.48, 82.00],
  ["M9", 127.48, 68.00], ["M9", 127.48, 71.50], ["M9", 127.48, 75.00], ["M9", 127.48, 78.50], ["M9", 127.48, 82.00],
  ["M9", 170.68, 68.00], ["M9", 170.68, 71.50], ["M9", 170.68, 75.00], ["M9", 170.68, 78.50], ["M9", 170.68, 82.00],
  ["M9", 224.68, 68.00], ["M9", 224.68, 71.50], ["M9", 224.68, 75.00], ["M9", 224.68, 78.50], ["M9", 224.68, 82.00],
  ["M9", 30.28, 118.00], ["M9", 30.28, 121.50], ["M9", 30.28, 125.00], ["M9", 30.28, 128.50],
  ["M9", 73.48, 118.00], ["M9", 73.48, 121.50], ["M9", 73.48, 125.00], ["M9", 73.48, 128.50],
  ["M9", 127.48, 118.00], ["M9", 127.48, 121.50], ["M9", 127.48, 125.00], ["M9", 127.48, 128.50],
  ["M9", 170.68, 118.00], ["M9", 170.68, 121.50], ["M9", 170.68, 125.00], ["M9", 170.68, 128.50],
  ["M9", 224.68, 118.00], ["M9", 224.68, 121.50], ["M9", 224.68, 125.00], ["M9", 224.68, 128.50],
]
sources.VSS = [
  ["M9", 48.28, 43.00], ["M9", 48.28, 46.50], ["M9", 48.28, 50.00], ["M9", 48.28, 53.50], ["M9", 48.28, 57.00],
  ["M9", 98.68, 43.00], ["M9", 98.68, 46.50], ["M9", 98.68, 50.00], ["M9", 98.68, 53.50], ["M9", 98.68, 57.00],
  ["M9", 152.68, 43.00], ["M9", 152.68, 46.50], ["M9", 152.68, 50.00], ["M9", 152.68, 53.50], ["M9", 152.68, 57.00],
  ["M9", 199.48, 43.00], ["M9", 199.48, 46.50], ["M9", 199.48, 50.00], ["M9", 199.48, 53.50], ["M9", 199.48, 57.00],
  ["M9", 249.88, 43.00], ["M9", 249.88, 46.50], ["M9", 249.88, 50.00], ["M9", 249.88, 53.50], ["M9", 249.88, 57.00],
  ["M9", 48.28, 93.00], ["M9", 48.28, 96.50], ["M9", 48.28, 100.00], ["M9", 48.28, 103.50], ["M9", 48.28, 107.00],
  ["M9", 98.68, 93.00], ["M9", 98.68, 96.50], ["M9", 98.68, 100.00], ["M9", 98.68, 103.50], ["M9", 98.68, 107.00],
  ["M9", 152.68, 93.00], ["M9", 152.68, 96.50], ["M9", 152.68, 100.00], ["M9", 152.68, 103.50], ["M9", 152.68, 107.00],
  ["M9", 199.48, 93.00], ["M9", 199.48, 96.50], ["M9", 199.48, 100.00], ["M9", 199.48, 103.50], ["M9", 199.48, 107.00],
  ["M9", 249.88, 93.00], ["M9", 249.88, 96.50], ["M9", 249.88, 100.00], ["M9", 249.88, 103.50], ["M9", 249.88, 107.00],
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
sdc = ["constraints/grade_1g125.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1g125.sdc", "constraints/shift.sdc"]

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

# views that the top reads, committed by make views-compact
[[rebuilt]]
committed = "views/compact/*.lef"
built = "build/compact/handoff/*.lef"

[[rebuilt]]
committed = "views/compact/*.lib"
built = "build/compact/handoff/*.lib"

# the SS model loses the setup arc of its first constrained input
[[fault]]
name = "model_without_setup_arc"
build = '''python3 -c "import re; p = 'views/compact/flambeau_attn_compact_ss.lib'; text = open(p).read(); arc = re.compile(r'( +)timing\(\) \{\n +related_pin : .core_clk.;\n +timing_type : setup_rising;.*?\n\1\}\n', re.S); open(p, 'w').write(arc.sub('', text, count=1))"'''
command = "make check-model-ss-compact"
says = "has no input setup slack in the model"
needs = ["build/compact/flow/final.v", "build/compact/flow/final.spef"]

# one spare group is taken out of the final layout
[[fault]]
name = "spare_group_removed"
build = "sed -i '/^ *- spare_27_/d' build/compact/flow/final.def"
command = "make check-spares-compact"
says = "beyond 25 um"
needs = ["build/compact/flow/final.def"]

# the released layout's digest is changed, as if the rebuilt layout were another
[[fault]]
name = "layout_digest_changed"
build = "echo 0000000000000000000000000000000000000000000000000000000000000000 > eco/layout_compact.sha256"
command = "make layout-digest-compact"
says = "is not the released layout"
needs = ["build/compact/flow/final.def"]

# the root buffer and the root gate at their smallest, as if the trunk were built of weak cells
[[fault]]
name = "clock_root_weakened"
build = '''sed -i -e 's/^ BUFx12_ASAP7_75t_SL clkbuf_0_core_clk / BUFx2_ASAP7_75t_L clkbuf_0_core_clk /' -e 's/^ ICGx8DC_ASAP7_75t_SL \\u_cg_root.u_icg / ICGx1_ASAP7_75t_L \\u_cg_root.u_icg /' build/compact/flow/final.v'''
command = "make check-clock-compact"
says = "over 40 ps"
needs = ["build/compact/flow/final.v", "build/compact/flow/final.spef"]

# the final layout loses the hold cell that its path needs most
[[fault]]
name = "needed_hold_cell_removed"
build = "make remove-needed-hold-cell-compact"
command = "make check-hold-cells-compact"
says = "hold under the margin"
needs = ["build/compact/flow/routed.odb", "build/compact/flow/final.spef"]

# the outline two rows short: the top two rows go and the die loses their height
[[fault]]
name = "outline_two_rows_short"
build = '''python3 -c "import re; p = 'build/compact/flow/pdn.def'; lines = open(p).read().split(chr(10)); tops = sorted(set(int(l.split()[4]) for l in lines if l.startswith('ROW ')))[-2:]; lines = [l for l in lines if not (l.startswith('ROW ') and int(l.split()[4]) in tops)]; text = chr(10).join(lines); open(p, 'w').write(re.sub(r'DIEAREA \( 0 0 \) \( (\d+) (\d+) \)', lambda m: 'DIEAREA ( 0 0 ) ( %s %d )' % (m.group(1), int(m.group(2)) - 540), text, count=1))"'''
command = "make outline-compact"
says = "utilization at the floorplan is"
needs = ["build/compact/flow/pdn.def", "build/compact/flow/pdn.odb"]
