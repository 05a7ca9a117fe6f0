"""Equality of a unit's outputs with and without one mutant, after a reset from an arbitrary state.

Usage: python3 scripts/mutant_proof.py NAME --out DIR [--seconds N]   (N for each task, 900 by default)

Exit 0 when the verdict is the one that MUTANTS expects for NAME, 1 otherwise, including an
undecided proof or a tool that could not run.
"""

import argparse
import json
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PROOFS = ROOT / "tests" / "proofs"

# Each unit has its proof files, and the registers that the mutant may leave unequal, by name
# below the unit; the miter file holds what relates them.
UNITS = {
    "kv_unit": {
        "rtl": ["flambeau_pkg.sv", "layer_ctrl.sv", "kv_write_buffer.sv", "kv_store.sv", "kv_store_wide.sv"],
        "own": ["kv_unit.sv", "sram_models.sv"],
        "miter": "kv_miter.sv",
        "unequal": [r"u_layer_ctrl\.kv_wr_valid", r"u_kv_wbuf\.wr_addr", r"u_kv_wbuf\.wr_data",
                    r"u_[kv]store\.macro_addr"],
    },
    "score_unit": {
        "rtl": ["flambeau_pkg.sv", "score_array.sv", "score_lane.sv", "q_buffer.sv"],
        "own": ["score_unit.sv", "transpose_free.sv"],
        "miter": "score_miter.sv",
        "unequal": [r"u_score_array\.mac_valid", r"u_score_array\.g_lane\[\d+\]\.u_lane\.score"],
        # The lane's product is left free; the miter takes it as equal in both copies wherever
        # both of its bytes are, which is all that the multiplier gives.
        "cuts": {"score_lane.sv": ("  assign product = key_byte * query_byte;\n",
                                   "  logic signed [15:0] free_product;\n\n  assign product = free_product;\n")},
    },
}

# Survivors of the sign-off's draw, each with a mutant of the same unit that changes an output
# after a legal reset, so that every run of the proofs also shows one failing. The unit's
# parameters and the build's define follow its name.
MUTANTS = {
    "102": ("kv_unit", "proved", "rtl/layer_ctrl.sv", 370, "rst | act_start | act_abort", "act_abort"),
    "102_kv256": ("kv_unit FLAMBEAU_KV256", "proved", "rtl/layer_ctrl.sv", 370,
                  "rst | act_start | act_abort", "act_abort"),
    "102_buffer_reset": ("kv_unit", "differs", "rtl/kv_write_buffer.sv", 76, "rst || flush", "flush"),
    "102_buffer_reset_kv256": ("kv_unit FLAMBEAU_KV256", "differs", "rtl/kv_write_buffer.sv", 76,
                               "rst || flush", "flush"),
    "102_short_reset": ("kv_unit RESET_CYCLES=1", "differs", "rtl/layer_ctrl.sv", 370,
                        "rst | act_start | act_abort", "act_abort"),
    "109": ("score_unit", "proved", "rtl/score_array.sv", 270, "mac_valid <= 1'b0", "mac_valid <= lane_active"),
    "109_lane_reset": ("score_unit", "differs", "rtl/score_array.sv", 215, "rst || flush", "flush"),
}

def matching_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced parentheses")


def gates_as_enables(text):
    """Each clock_gate instance becomes its enable, and each flop on its clock an enabled flop.

    The gate's latch is open while the clock is low, so at a rising edge it passes the enable that
    stood just before the edge, which is what an enabled flop samples. The test enable is taken as
    0, the functional mode.
    """
    gated = {}
    while (found := re.search(r"\bclock_gate\s+\w+\s*\(", text)):
        close = matching_paren(text, found.end() - 1)
        body = text[found.end():close]
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(", body):
            end = matching_paren(body, pin.end() - 1)
            pins[pin.group(1)] = body[pin.end():end].strip()
        semicolon = text.index(";", close)
        gated[pins["gclk"]] = pins["clk"]
        text = text[:found.start()] + f"assign {pins['gclk']} = {pins['enable']};" + text[semicolon + 1:]
    for gclk, clock in gated.items():
        text, count = re.subn(rf"@\(posedge {re.escape(gclk)}\)", f"@(posedge {clock}) if ({gclk})", text)
        if count == 0:
            raise ValueError(f"no flop on gated clock {gclk}")
    return text


def copy_unit(unit, folder, suffix, mutant=None):
    """The unit's files with the mutant applied and every module name given the suffix."""
    folder.mkdir(parents=True)
    texts = {}
    for name in UNITS[unit]["rtl"]:
        text = (ROOT / "rtl" / name).read_text()
        if mutant and mutant["path"] == f"rtl/{name}":
            lines = text.split("\n")
            line = lines[mutant["line"] - 1]
            if line.count(mutant["old"]) != 1:
                sys.exit(f"{mutant['path']}:{mutant['line']} does not hold '{mutant['old']}' once: {line.strip()}")
            lines[mutant["line"] - 1] = line.replace(mutant["old"], mutant["new"])
            text = "\n".join(lines)
        for cut_file, (cut_old, cut_new) in UNITS[unit].get("cuts", {}).items():
            if name == cut_file:
                if text.count(cut_old) != 1:
                    sys.exit(f"rtl/{name} does not hold the cut '{cut_old.strip()}' once")
                text = text.replace(cut_old, cut_new)
        # The wide store's own assertion checks the order of the PV unit's reads, which are free
        # inputs here; it is taken out, and no logic with it.
        text, _ = re.subn(r"\w+\s*:\s*assert property\s*\(.*?\n\s*\);\n", "", text, flags=re.S)
        texts[name] = gates_as_enables(text)
    for name in UNITS[unit]["own"]:
        texts[name] = (PROOFS / name).read_text()
    modules = set()
    for text in texts.values():
        modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    files = []
    for name, text in texts.items():
        if name == "flambeau_pkg.sv":
            continue
        text = re.sub(r"\b(" + "|".join(sorted(modules)) + r")\b", rf"\1_{suffix}", text)
        (folder / f"{suffix}_{name}").write_text(text)
        files.append(folder / f"{suffix}_{name}")
    return files


def run(command, log, seconds, cwd=None):
    """Exit code, or None when the time bound ran out; the whole process group is stopped then."""
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                   start_new_session=True)
        try:
            return process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            # The proof tool starts its solvers in sessions of their own, so the whole tree is
            # stopped, children first.
            for pid in reversed(descendants(process.pid)):
                try:
                    os.kill(pid, signal.SIGKILL)
                except ProcessLookupError:
                    pass
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def descendants(root):
    listing = subprocess.run(["ps", "-eo", "pid=,ppid="], capture_output=True, text=True).stdout
    children = {}
    for row in listing.split("\n"):
        if row.strip():
            pid, parent = map(int, row.split())
            children.setdefault(parent, []).append(pid)
    found, queue = [], [root]
    while queue:
        for child in children.get(queue.pop(), []):
            found.append(child)
            queue.append(child)
    return found


def unit_netlist(unit, files, defines, out):
    """Ports, registers and memories of one copy, flattened, from the netlist's JSON."""
    top = f"{unit}_gold"
    script = (f"read_slang {defines} --top {top} {' '.join(str(file) for file in files)}; "
              f"hierarchy -top {top}; proc; flatten; write_json {out / 'unit.json'}")
    if run(["yosys", "-q", "-l", str(out / "unit.log"), "-p", script], out / "unit.out", 600) != 0:
        sys.exit(f"the unit could not be read; see {out / 'unit.log'}")
    module = json.loads((out / "unit.json").read_text())["modules"][top]
    registers = set()
    for cell in module["cells"].values():
        if "dff" in cell["type"]:
            registers.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    names = {}
    for name, net in module["netnames"].items():
        bits = [bit for bit in net["bits"] if isinstance(bit, int)]
        if not net["hide_name"] and bits and len(bits) == len(net["bits"]) and set(bits) <= registers:
            names[name] = bits
    memories = {name: memory["size"] for name, memory in module.get("memories", {}).items()}
    return module["ports"], names, memories


def sv_name(name):
    return name if re.fullmatch(r"[\w.\[\]]+", name) else None


def write_include(unit, ports, names, memories, settings, out):
    """Ports and instances of both copies, and the state and output comparisons."""
    unequal = [re.compile(pattern + r"(\[|$)") for pattern in UNITS[unit]["unequal"]]
    unequal_bits = set()
    for name, bits in names.items():
        if any(pattern.match(name) for pattern in unequal):
            unequal_bits.update(bits)
    lines = []
    parameters = ", ".join(f".{key} ({value})" for key, value in settings.items())
    connections = {"gold": [], "gate": []}
    outputs = []
    for port, info in ports.items():
        width = len(info["bits"])
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if port == "clk":
            for copy in connections:
                connections[copy].append(".clk (clk)")
        elif info["direction"] == "input":
            lines.append(f"logic {vector}in_{port};")
            for copy in connections:
                connections[copy].append(f".{port} (in_{port})")
        else:
            for copy in connections:
                lines.append(f"logic {vector}{copy}_{port};")
                connections[copy].append(f".{port} ({copy}_{port})")
            outputs.append(f"(gold_{port} == gate_{port})")
    for copy in connections:
        lines.append(f"{unit}_{copy} {'#(' + parameters + ') ' if parameters else ''}{copy} (")
        lines.append("  " + ",\n  ".join(connections[copy]))
        lines.append(");")
    state, control = [], []
    for name, bits in sorted(names.items()):
        if not sv_name(name):
            sys.exit(f"register {name} has no name that the miter can refer to")
        term = f"(gold.{name} == gate.{name})"
        state.append(term)
        if not unequal_bits & set(bits):
            control.append(term)
    for name, size in sorted(memories.items()):
        if not sv_name(name):
            sys.exit(f"memory {name} has no name that the miter can refer to")
        for index in range(size):
            term = f"(gold.{name}[{index}] == gate.{name}[{index}])"
            state.append(term)
            if not any(pattern.match(name) for pattern in unequal):
                control.append(term)
    lines.append("logic outputs_same;\nassign outputs_same = " + " &\n  ".join(outputs) + ";")
    lines.append("logic state_same;\nassign state_same = " + " &\n  ".join(state) + ";")
    lines.append("logic control_same;\nassign control_same = " + " &\n  ".join(control) + ";")
    (out / "miter.svh").write_text("\n".join(lines) + "\n")
    return len(state), len(control)


# The invariants hold in the first cycles after the start (base) and, from any state after the
# reset that meets them, in the next cycle (step); the outputs then follow with the invariants
# assumed, and a cover under the same assumptions shows that they leave the unit some work to do
# after the reset. A search for a difference runs only where the proof does not close.
TASKS = {
    "base": ("bmc", 5, "-D INVARIANTS"),
    "step": ("bmc", 1, "-D INVARIANTS -D STEP"),
    "miter": ("prove", 2, "-D INVARIANTS -D ASSUME_INVARIANTS -D OUTPUTS"),
    "reach": ("cover", 24, "-D INVARIANTS -D ASSUME_INVARIANTS -D OUTPUTS -D REACH"),
    "search": ("bmc", 24, "-D OUTPUTS"),
}

def write_sby(unit, files, defines, out):
    miter = UNITS[unit]["miter"].removesuffix(".sv")
    names = " ".join(file.name for file in files)
    lines = ["[tasks]"] + list(TASKS) + ["", "[options]"]
    for task, (mode, depth, _) in TASKS.items():
        lines += [f"{task}: mode {mode}", f"{task}: depth {depth}"]
    lines += ["", "[engines]", "smtbmc z3", "", "[script]"]
    for task, (_, _, task_defines) in TASKS.items():
        lines.append(f"{task}: read_slang {defines} {task_defines} -I . --top {miter} {names}")
    # Undriven inputs become free before any optimization, which would otherwise take them as
    # undefined and fold the registers that they load.
    front = [f"hierarchy -top {miter}", "proc", "flatten", "setundef -undriven -anyseq", f"prep -top {miter}",
             "memory_map", "opt -fast -keepdc"]
    lines += front + ["",
              "[files]"] + [str(file) for file in files] + [str(out / "miter.svh"), ""]
    (out / "proof.sby").write_text("\n".join(lines))


def task_status(out, task):
    status = out / f"proof_{task}" / "status"
    return status.read_text().split()[0] if status.exists() else "ERROR"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seconds", type=int, default=900)
    args = parser.parse_args()

    if args.name not in MUTANTS:
        sys.exit(f"no mutant {args.name}; known: {', '.join(MUTANTS)}")
    unit_text, expect, path, line, old, new = MUTANTS[args.name]
    mutant = {"path": path, "line": line, "old": old, "new": new}
    unit, *options = unit_text.split()
    settings = dict(option.split("=") for option in options if "=" in option)
    defines = " ".join(f"-D {option}" for option in options if "=" not in option)
    out = pathlib.Path(args.out).resolve() / args.name
    shutil.rmtree(out, ignore_errors=True)
    package = ROOT / "rtl" / "flambeau_pkg.sv"
    gold = copy_unit(unit, out / "gold", "gold")
    gate = copy_unit(unit, out / "gate", "gate", mutant)
    miter = PROOFS / UNITS[unit]["miter"]

    ports, names, memories = unit_netlist(unit, [package] + gold, defines, out)
    state, control = write_include(unit, ports, names, memories, settings, out)
    files = [package] + gold + gate + [miter]
    write_sby(unit, files, defines, out)

    results = {}
    for task in TASKS:
        if task == "search" and results.get("reach") == "PASS":
            break
        if task in ("step", "miter", "reach") and any(status != "PASS" for status in results.values()):
            continue
        if task == "step":
            # The step's own base case is empty, since it assumes a state after the reset and
            # the start is before it. Its task only builds the model, of which the induction
            # alone is run.
            run(["sby", "-f", "proof.sby", task], out / "step_model.log", args.seconds, cwd=out)
            model = out / "proof_step" / "model" / "design_smt2.smt2"
            if not model.exists():
                results[task] = "ERROR"
                continue
            code = run(["yosys-smtbmc", "-s", "z3", "--presat", "-i", "-t", str(TASKS["step"][1]), str(model)],
                       out / "step.log", args.seconds)
            log = (out / "step.log").read_text()
            passed = code == 0 and "Temporal induction successful." in log
            results[task] = "TIMEOUT" if code is None else "PASS" if passed else "FAIL"
            continue
        code = run(["sby", "-f", "proof.sby", task], out / f"{task}.log", args.seconds, cwd=out)
        results[task] = "TIMEOUT" if code is None else task_status(out, task)
    if all(results.get(task) == "PASS" for task in ("base", "step", "miter", "reach")):
        verdict = "proved"
    elif results.get("search") == "FAIL":
        verdict = "differs"
    else:
        verdict = "undecided"
    summary = ", ".join(f"{task} {status}" for task, status in results.items())
    print(f"{args.name}: {verdict} ({expect} expected), {unit} {' '.join(options)}, {mutant['path']}:{mutant['line']}: "
          f"'{mutant['old']}' -> '{mutant['new']}'; {state} registers, {control} compared; {summary}; see {out}")
    return 0 if verdict == expect else 1


if __name__ == "__main__":
    sys.exit(main())
