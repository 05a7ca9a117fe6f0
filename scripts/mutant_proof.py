"""Sequential equivalence of a unit with and without one mutant, from a start of zeros.

Usage: python3 scripts/mutant_proof.py NAME --out DIR [--seconds N]   (N for the search, 900 by default)

Exit 0 when the verdict is the one that MUTANTS expects for NAME, 1 otherwise, including an
undecided proof or a tool that could not run.
"""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PROOFS = ROOT / "tests" / "proofs"
BUILD_SECONDS = 1800

UNITS = {
    "kv_unit": {
        "rtl": ["flambeau_pkg.sv", "layer_ctrl.sv", "kv_write_buffer.sv", "kv_store.sv"],
        "own": ["kv_unit.sv", "sram_pins.sv"],
    },
    "score_unit": {
        "rtl": ["flambeau_pkg.sv", "score_array.sv", "score_lane.sv", "q_buffer.sv", "transpose.sv"],
        "own": ["score_unit.sv"],
    },
}

# Survivors of the sign-off's draw, each with a mutant of the same unit that changes an output, so
# that every run of the proofs also shows one failing. The unit's parameters follow its name.
MUTANTS = {
    "102": ("kv_unit", "proved", "rtl/layer_ctrl.sv", 370, "rst | act_start | act_abort", "act_abort"),
    "102_buffer": ("kv_unit STORES=0", "proved", "rtl/layer_ctrl.sv", 370, "rst | act_start | act_abort", "act_abort"),
    "102_short_reset": ("kv_unit RESET_CYCLES=1", "differs", "rtl/layer_ctrl.sv", 370,
                        "rst | act_start | act_abort", "act_abort"),
    "109": ("score_unit", "proved", "rtl/score_array.sv", 270, "mac_valid <= 1'b0", "mac_valid <= lane_active"),
    "109_mac_last": ("score_unit", "differs", "rtl/score_array.sv", 272, "mac_last <= 1'b0",
                     "mac_last <= lane_active && (lane_chunk == 2'd3) && (lane_slot == 4'd15)"),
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


def copy_rtl(unit, folder, mutant=None):
    folder.mkdir(parents=True)
    files = []
    for name in UNITS[unit]["rtl"]:
        text = (ROOT / "rtl" / name).read_text()
        if mutant and mutant["path"] == f"rtl/{name}":
            lines = text.split("\n")
            line = lines[mutant["line"] - 1]
            if line.count(mutant["old"]) != 1:
                sys.exit(f"{mutant['path']}:{mutant['line']} does not hold '{mutant['old']}' once: {line.strip()}")
            lines[mutant["line"] - 1] = line.replace(mutant["old"], mutant["new"])
            text = "\n".join(lines)
        (folder / name).write_text(gates_as_enables(text))
        files.append(folder / name)
    return files + [PROOFS / name for name in UNITS[unit]["own"]]


def run(command, log, seconds=None):
    with open(log, "w") as handle:
        try:
            done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            return None
    return done.returncode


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
    unit, *settings = unit_text.split()
    out = pathlib.Path(args.out).resolve() / args.name
    shutil.rmtree(out, ignore_errors=True)
    gold = copy_rtl(unit, out / "gold")
    gate = copy_rtl(unit, out / "gate", mutant)

    # the miter of both copies, with the macros' pins as shared ports
    parameters = " ".join(f"-G {setting}" for setting in settings)
    script = []
    for design, files in (("gold", gold), ("gate", gate)):
        script += [
            f"read_slang --top {unit} {parameters} {' '.join(str(file) for file in files)}",
            f"hierarchy -top {unit}", "proc", "flatten", "memory_dff", "memory_collect", "memory_map", "opt_clean",
            "expose -evert t:sram_pins", f"rename {unit} {design}", f"design -stash {design}",
        ]
    script += [
        "design -copy-from gold -as gold gold", "design -copy-from gate -as gate gate",
        "miter -equiv -flatten gold gate miter", "hierarchy -top miter",
        "techmap", "opt -fast", "dffunmap", "setundef -undriven -zero", "zinit -all", "aigmap",
        f"write_aiger {out / 'miter.aig'}",
    ]
    (out / "miter.ys").write_text("\n".join(script) + "\n")
    # The score unit's shift array maps to 256 write ports, which takes Yosys about a quarter
    # of an hour.
    if run(["yosys", "-q", "-l", str(out / "yosys.log"), "-s", str(out / "miter.ys")], out / "yosys.out", BUILD_SECONDS) != 0:
        print(f"{args.name}: the miter could not be built in {BUILD_SECONDS} s; see {out / 'yosys.log'}")
        return 1

    # Correspondence first, which merges the registers that agree, then property directed
    # reachability on what is left.
    abc = f"read_aiger {out / 'miter.aig'}; print_stats; strash; scorr; print_stats; pdr -v"
    code = run(["yosys-abc", "-c", abc], out / "abc.log", args.seconds)
    log = (out / "abc.log").read_text()
    if code is None:
        verdict = "undecided"
    elif re.search(r"^(Property proved|Networks are equivalent)", log, re.M):
        verdict = "proved"
    elif re.search(r"was asserted in frame", log, re.M):
        verdict = "differs"
    else:
        verdict = "undecided"
    good = verdict == expect
    print(f"{args.name}: {verdict} ({expect} expected), {unit}, {mutant['path']}:{mutant['line']}: "
          f"'{mutant['old']}' -> '{mutant['new']}'; see {out / 'abc.log'}")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
