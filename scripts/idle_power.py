#!/usr/bin/env python3
import argparse
import hashlib
import itertools
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_models  # noqa: E402

MEMORIES = {"fakeram_256x128", "fakeram7_256x32", "fakeram7_256x256"}
LIMIT_PCT = 15.0
MIN_ANNOTATED_PCT = 95.0
NET_LINE = re.compile(r"^(\s*)\((\S+) ((?:\(\w+ \d+\)\s*)+)\)$")
WINDOWS = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
CHECK = "idle power"


def fail(text):
    print(f"{CHECK}: FAIL, {text}")
    sys.exit(1)


def numbers(line):
    found = NET_LINE.match(line)
    return found.group(1), found.group(2), [(key, int(value)) for key, value in re.findall(r"\((\w+) (\d+)\)", found.group(3))]


# the clock ahead of its gates: the port and the buffers and inverters behind it
def free_clock(instances, cells, clock):
    loads = defaultdict(list)
    connections = {}
    for cell, name, pins in instances:
        connections[name] = pins
        for pin, net in pins.items():
            loads[net].append((cell, name, pin))
    nets, queue = set(), [clock]
    while queue:
        net = queue.pop()
        if net in nets:
            continue
        nets.add(net)
        for cell, name, pin in loads[net]:
            info = cells.get(cell)
            if info and not info.storage and not info.gating and len(info.pins) == 2 and info.pins[pin][0] == "input":
                queue += [other for port, other in connections[name].items() if port != pin]
    pins = {(name.lstrip("\\"), pin) for net in nets for _, name, pin in loads[net]}
    return nets, pins


# activity of the long dump less that of the short one, both dumped from the same start
def window_saif(whole, head, out, clock_nets, clock_pins):
    groups = []
    pending = []
    with open(whole) as long_file, open(head) as short_file, open(out, "w") as handle:
        for long_line, short_line in itertools.zip_longest(long_file, short_file):
            if long_line is None or short_line is None:
                raise ValueError("one dump is longer")
            stripped = long_line.strip()
            if NET_LINE.match(long_line):
                indent, name, values = numbers(long_line)
                short_name, before = numbers(short_line)[1:]
                if short_name != name:
                    raise ValueError(f"{name} against {short_name}")
                # The simulator's dump misses the changes of the bench's clock and of every buffer copy of it,
                # though it follows the gated clocks. Those pins are left to the constraints' clock, which
                # the bench runs the whole time at the same period.
                if name in clock_nets or (groups[-2:-1] and (groups[-2], name) in clock_pins):
                    continue
                fields = " ".join(f"({key} {value - dict(before)[key]})" for key, value in values)
                long_line = f"{indent}({name} {fields})\n"
            elif stripped.startswith("(DURATION"):
                long_line = f"(DURATION {int(stripped[9:-1]) - int(short_line.strip()[9:-1])})\n"
            elif stripped.startswith("(") and not stripped.endswith(")"):
                groups.append(stripped.split()[1].replace("\\", "") if stripped.startswith("(INSTANCE") else None)
                pending.append(long_line)
                continue
            elif stripped == ")":
                groups.pop()
                # a group left empty is dropped, since the reader refuses it
                if pending:
                    pending.pop()
                    continue
            handle.writelines(pending)
            pending.clear()
            handle.write(long_line)


def write_wrapper(path):
    # The bench writes no files, so the activity is dumped from a top of its own around it.
    with open(path, "w") as handle:
        handle.write("""`timescale 1ns / 1ps
module power_top;
  flambeau_attn_tb bench ();

  initial begin
    real from_ns;
    real to_ns;
    string file;
    if ($value$plusargs("saif=%s", file)) begin
      if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns)) $fatal(1, "no window");
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $finish;
    end
  end
endmodule
""")


# activity of each window of the workload, run on the netlist, as build/WINDOW_window.saif
def window_activity(args, windows=WINDOWS):
    # gate-level bench
    design = json.load(open(args.design))
    bench = design["bench"]
    clock = design["clocks"][0]
    instances = liberty_models.read_netlist(args.netlist)
    names = {cell for cell, _, _ in instances} - MEMORIES
    cells = liberty_models.read_cells(names)
    if names - set(cells):
        fail(f"no Liberty function for {', '.join(sorted(names - set(cells)))}")
    liberty_models.write_models(cells, os.path.join(args.build, "cells.v"))
    wrapper = os.path.join(args.build, "power_top.sv")
    write_wrapper(wrapper)
    objects = os.path.join(args.build, "obj")
    models = [f"tb/models/{memory}.sv" for memory in sorted(MEMORIES)]
    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
             "--trace-saif", "--trace-underscore", "--x-assign", "unique", "--x-initial", "unique",
             "--top-module", "power_top", "-Mdir", objects, "-o", "sim",
             os.path.join(args.build, "cells.v"), *models, args.netlist, *bench["files"], wrapper]
    # the build is kept while its inputs stay the same
    digest = hashlib.sha256(" ".join(build).encode())
    for path in build[build.index("sim") + 1:]:
        digest.update(open(path, "rb").read())
    stamp = os.path.join(objects, "inputs.sha")
    if not os.path.isfile(stamp) or open(stamp).read() != digest.hexdigest():
        with open(os.path.join(args.build, "build.log"), "w") as log:
            if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode:
                fail(f"the simulation did not build, see {log.name}")
        with open(stamp, "w") as handle:
            handle.write(digest.hexdigest())
    simulation = [os.path.join(objects, "sim"), "+verilator+rand+reset+2", "+verilator+seed+1", "+test=workload",
                  f"+period_ns={clock['period_ns']}"]

    # the whole workload run gives the windows
    run = subprocess.run(simulation, capture_output=True, text=True)
    with open(os.path.join(args.build, "workload.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    if run.returncode or not re.search(r"^BENCH PASS$", run.stdout, re.M) or "BENCH FAIL" in run.stdout:
        fail(f"the workload run does not pass on the netlist, see {args.build}/workload.log")
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", run.stdout, re.M)}
    missing = [name for window in windows for name in WINDOWS[window] if name not in figures]
    if missing:
        fail(f"the workload run prints no {', '.join(missing)}")

    # activity of each window
    # Every dump starts a little before its window, once up to the window's start and once up to its
    # end; the difference of the two is the window alone, without the values taken up at the start.
    lead_ns = 20 * clock["period_ns"]
    runs = {}
    for window in windows:
        start, end = WINDOWS[window]
        for part, stop in (("head", figures[start]), ("whole", figures[end])):
            name = f"{window}_{part}"
            runs[name] = subprocess.Popen(simulation + [f"+saif={os.path.join(args.build, name + '.saif')}",
                                                        f"+from_ns={figures[start] - lead_ns}", f"+to_ns={stop}"],
                                          stdout=open(os.path.join(args.build, f"{name}.log"), "w"), stderr=subprocess.STDOUT)
    for name, process in runs.items():
        if process.wait() or not os.path.isfile(os.path.join(args.build, f"{name}.saif")):
            fail(f"the dump {name} failed, see {args.build}/{name}.log")
    clock_nets, clock_pins = free_clock(instances, cells, clock["port"])
    for window in windows:
        try:
            window_saif(*(os.path.join(args.build, f"{window}_{part}.saif") for part in ("whole", "head", "window")),
                        clock_nets, clock_pins)
        except ValueError as error:
            fail(f"the {window} dumps do not match: {error}")


# share of the pins that the window's activity annotates, from the power run's log
def annotated_share(log, window):
    text = open(log).read()
    sources = dict(re.findall(r"^(saif|unannotated)\s+(\d+)$", text, re.M))
    if len(sources) != 2 or int(sources["saif"]) == 0:
        fail(f"the power run of the {window} window reports no annotation, see {log}")
    share = 100.0 * int(sources["saif"]) / (int(sources["saif"]) + int(sources["unannotated"]))
    if share < MIN_ANNOTATED_PCT:
        fail(f"the {window} window's activity covers {share:.1f}% of the pins, under {MIN_ANNOTATED_PCT:.0f}%")
    return share


# standard-cell power in mW: the design's total less the memories
def standard_cell_power(report):
    parts = {name.lower(): float(values["total"]) for name, values in json.load(open(report)).items()}
    return (parts["total"] - parts["macro"]) * 1e3


def power_environment(args, window, report):
    environment = dict(os.environ, POWER_NETLIST=args.netlist, POWER_SAIF=os.path.join(args.build, f"{window}_window.saif"),
                       POWER_REPORT=report, POWER_SPEF=args.spef or "", POWER_DEF=args.def_file or "")
    environment.setdefault("FLOW_DIR", "build/flow")
    environment["XDG_RUNTIME_DIR"] = os.path.abspath(os.path.join(args.build, "xdg"))
    os.makedirs(environment["XDG_RUNTIME_DIR"], exist_ok=True)
    return environment


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    layout = parser.add_mutually_exclusive_group(required=True)
    layout.add_argument("--spef", help="extracted parasitics of the netlist")
    layout.add_argument("--def", dest="def_file", help="placed layout of the netlist, for estimated parasitics")
    parser.add_argument("--design", default="design.json", help="design description, whose clock period the bench runs at")
    return parser


def main():
    parser = arguments()
    parser.add_argument("--build", default="build/idle_power")
    args = parser.parse_args()
    for path in [args.netlist, args.spef or args.def_file]:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    os.makedirs(args.build, exist_ok=True)
    window_activity(args)

    sessions = {}
    for window in WINDOWS:
        environment = power_environment(args, window, os.path.join(args.build, f"{window}.json"))
        sessions[window] = subprocess.Popen(["openroad", "-exit", "-no_splash", "-threads", "2", "scripts/idle_power.tcl"], env=environment,
                                            stdout=open(os.path.join(args.build, f"{window}_power.log"), "w"), stderr=subprocess.STDOUT)
    power = {}
    for window, process in sessions.items():
        log = os.path.join(args.build, f"{window}_power.log")
        if process.wait():
            fail(f"the power run of the {window} window failed, see {log}")
        share = annotated_share(log, window)
        power[window] = standard_cell_power(os.path.join(args.build, f"{window}.json")), share

    ratio = 100.0 * power["idle"][0] / power["load"][0]
    parasitics = "extracted parasitics" if args.spef else "parasitics estimated from placement"
    detail = (f"idle {power['idle'][0]:.3f} mW against load {power['load'][0]:.3f} mW, standard cells at TT, "
              f"{parasitics}, pins annotated {power['load'][1]:.2f}% and {power['idle'][1]:.2f}%")
    verdict = "PASS" if ratio <= LIMIT_PCT else "FAIL"
    print(f"idle power: {verdict}, {ratio:.1f}% (limit {LIMIT_PCT:.0f}%), {detail}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
