import glob
import gzip
import os
import re
import sys

LIBERTY_GLOB = "platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_TT_nldm_*.lib*"
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")
KEYWORDS = {"module", "input", "output", "wire", "inout", "assign"}


def liberty_files():
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    files = sorted(path for path in glob.glob(os.path.join(home, LIBERTY_GLOB)) if "FAKE" not in path)
    if not files:
        sys.exit(f"no Liberty found under {home}")
    return files


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, start):
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise ValueError("unbalanced group")


def attribute(body, name):
    found = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return found.group(1).strip() if found else None


def expression(text):
    if "'" in text or re.search(r"[\w)]\s+[\w(!]", text):
        raise ValueError(f"Liberty expression {text!r} uses a form that is not translated")
    verilog = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[\w\s~&|^()]+", verilog):
        raise ValueError(f"Liberty expression {text!r} is not understood")
    return {"0": "1'b0", "1": "1'b1"}.get(verilog.strip(), verilog)


def evaluate(verilog, values):
    python = verilog.replace("1'b0", " False ").replace("1'b1", " True ")
    python = python.replace("~", " not ").replace("&", " and ").replace("|", " or ").replace("^", " != ")
    return bool(eval(python, {}, dict(values)))


class Cell:
    def __init__(self, name, body):
        self.name = name
        self.storage = None
        for kind in ("ff", "latch"):
            for found in re.finditer(r"\b%s\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{" % kind, body):
                self.storage = (kind, found.group(1), found.group(2), group_body(body, found.start()))
        self.pins = {}
        self.roles = {}
        for found in re.finditer(r"(?<![\w])pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            group = group_body(body, found.start())
            direction = attribute(group, "direction")
            function = attribute(group, "function") or attribute(group, "state_function")
            if direction in ("input", "output"):
                self.pins[found.group(1)] = (direction, expression(function) if function else None)
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin"):
                if attribute(group, role) == "true":
                    self.roles[role] = found.group(1)
        self.gating = attribute(body, "clock_gating_integrated_cell")

    def outputs(self):
        return [pin for pin, (direction, _) in self.pins.items() if direction == "output"]

    def is_flop(self):
        return self.storage is not None and self.storage[0] == "ff"

    def next_state(self):
        return expression(attribute(self.storage[3], "next_state"))

    def model(self):
        lines = [f"module {self.name} ({', '.join(self.pins)});"]
        lines += [f"  {direction} {pin};" for pin, (direction, _) in self.pins.items()]
        if self.storage:
            kind, state, inverse, group = self.storage
            lines += [f"  reg {state};", f"  wire {inverse} = ~{state};"]
            if kind == "ff":
                if attribute(group, "clear") or attribute(group, "preset"):
                    raise ValueError(f"{self.name} has an asynchronous clear or preset")
                clock = attribute(group, "clocked_on")
                edge = "negedge" if clock.startswith("!") else "posedge"
                lines.append(f"  always @({edge} {clock.lstrip('!').strip()}) {state} <= {self.next_state()};")
            else:
                enable = expression(attribute(group, "enable"))
                lines.append(f"  always_latch if ({enable}) {state} = {expression(attribute(group, 'data_in'))};")
        elif self.gating:
            if not self.gating.startswith("latch_posedge"):
                raise ValueError(f"{self.name} is a {self.gating} clock gate")
            enable = " | ".join(self.roles[role] for role in ("clock_gate_enable_pin", "clock_gate_test_pin") if role in self.roles)
            # the latch is open while the clock is low, so the enable holds through the high phase
            lines += ["  reg IQ;", f"  always_latch if (!{self.roles['clock_gate_clock_pin']}) IQ = {enable};"]
        for pin in self.outputs():
            function = self.pins[pin][1]
            if function is None:
                raise ValueError(f"{self.name}/{pin} has no function")
            lines.append(f"  assign {pin} = {function};")
        lines.append("endmodule")
        return "\n".join(lines)


def read_cells(names):
    wanted = set(names)
    cells = {}
    for path in liberty_files():
        text = read_text(path)
        for found in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
            name = found.group(1)
            if name in wanted and name not in cells:
                cells[name] = Cell(name, group_body(text, found.start()))
    return cells


# instances of a flat netlist as (cell, name, {pin: net})
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";") + 1:]
    instances = []
    for found in INSTANCE.finditer(body):
        if found.group(1) in KEYWORDS:
            continue
        pins = {pin: (net or "").strip() for pin, net in CONNECTION.findall(found.group(3))}
        instances.append((found.group(1), found.group(2).strip(), pins))
    return instances


def write_models(cells, out):
    with open(out, "w") as handle:
        handle.write("\n\n".join(cells[name].model() for name in sorted(cells)) + "\n")

