#!/usr/bin/env python3
import csv
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import idle_power  # noqa: E402
import liberty_models  # noqa: E402

idle_power.CHECK = "power breakdown"
fail = idle_power.fail

TOLERANCE_PCT = 1.0
THRESHOLDS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")
REPORT_ROW = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")
NUMBER = re.compile(r"^-?\d+(\.\d+)?([eE][-+]?\d+)?$")
UNIT = re.compile(r"^u_\w+$")
GATE_WRAPPER = re.compile(r"^(u_cg_\w*|u_\w+_gate)$")
HOLD = re.compile(r"^hold(_branch)?\d+$")
SPARE = re.compile(r"^spare_")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
SCAN_ENABLE = re.compile(r"^scan_en_tree_")
# cells that the timing repair adds, and the synthesized cells left at the top
REPAIR = re.compile(r"^(rebuffer|remap|load_slew)\d+$")
TOP_LOGIC = re.compile(r"^_\d+_$")

GROUPS = ["clock tree", "register clock pins", "register data", "logic", "hold cells", "spare cells", "rest", "leakage"]


def components(name):
    return name.lstrip("\\").split(".")


def read_report(path):
    power = {}
    started = False
    for number, line in enumerate(open(path), 1):
        stripped = line.strip()
        if not stripped or set(stripped) <= {"-"}:
            continue
        words = stripped.split()
        if not started:
            if words[:2] == ["Internal", "Switching"] or words[0] in ("Power", "(Watts)"):
                continue
            started = True
        found = REPORT_ROW.match(line)
        if not found or not all(NUMBER.match(value) for value in found.groups()[:4]):
            fail(f"line {number} of {path} is not understood: {stripped}")
        internal, switching, leakage, total = (float(value) for value in found.groups()[:4])
        name = re.sub(r"\\(.)", r"\1", found.group(5))
        if name in power:
            fail(f"{name} is reported twice in {path}")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-4 * abs(total):
            fail(f"the parts of {name} do not add up to its total in {path}")
        power[name] = (internal, switching, leakage)
    if not power:
        fail(f"{path} reports no instance")
    return power


# buffers, inverters and gates of the clock network, from the port through to the gated clocks
def clock_network(instances, cells, port):
    loads = defaultdict(list)
    for cell, name, pins in instances:
        for pin, net in pins.items():
            loads[net].append((cell, name, pin, pins))
    nets, members, queue = set(), set(), [port]
    while queue:
        net = queue.pop()
        if net in nets:
            continue
        nets.add(net)
        for cell, name, pin, pins in loads[net]:
            info = cells.get(cell)
            if info is None or info.pins[pin][0] != "input":
                continue
            buffer = not info.storage and not info.gating and len(info.pins) == 2
            gate = info.gating and info.roles.get("clock_gate_clock_pin") == pin
            if buffer or gate:
                members.add(name.lstrip("\\"))
                queue += [pins[output] for output in info.outputs() if pins.get(output)]
    return members


# unit of a repair cell or top-level cell, and how it was found: the name of the net that it drives,
# else the one unit among that net's loads, else the unit of the cell that drives its input
def cell_unit(pins, info, network, unit_of):
    units = set()
    seen, queue = set(), [pins[pin] for pin in info.outputs() if pins.get(pin)]
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        parts = components(net)
        if len(parts) > 1 and UNIT.match(parts[0]) and not GATE_WRAPPER.match(parts[0]):
            return parts[0], "driven net"
        for name, load_pins, load_info in network["loads"][net]:
            if name in unit_of:
                units.add(unit_of[name])
            elif not load_info.storage and (REPAIR.match(name) or TOP_LOGIC.match(name)):
                queue += [load_pins[pin] for pin in load_info.outputs() if load_pins.get(pin)]
    if len(units) == 1:
        return units.pop(), "loads"
    seen, queue = set(), [net for pin, net in pins.items() if info.pins[pin][0] == "input"]
    while queue:
        net = queue.pop()
        if net in seen or net not in network["driver"]:
            continue
        seen.add(net)
        name, driver_pins, driver_info = network["driver"][net]
        if name in unit_of:
            return unit_of[name], "driver"
        if not driver_info.storage and (REPAIR.match(name) or TOP_LOGIC.match(name)):
            queue += [net for pin, net in driver_pins.items() if driver_info.pins[pin][0] == "input"]
    return None, None


def classify(instances, cells, clock_members):
    unit_of = {}
    for cell, name, pins in instances:
        parts = components(name)
        if len(parts) > 1 and UNIT.match(parts[0]) and not GATE_WRAPPER.match(parts[0]):
            unit_of[name.lstrip("\\")] = parts[0]
    network = {"loads": defaultdict(list), "driver": {}}
    for cell, name, pins in instances:
        info = cells.get(cell)
        if info is None:
            continue
        for pin, net in pins.items():
            if info.pins[pin][0] == "input":
                network["loads"][net].append((name.lstrip("\\"), pins, info))
            else:
                network["driver"][net] = (name.lstrip("\\"), pins, info)

    classes = {}
    attributed = defaultdict(int)
    for cell, raw_name, pins in instances:
        name = raw_name.lstrip("\\")
        parts = components(name)
        info = cells.get(cell)
        if cell in idle_power.MEMORIES:
            classes[name] = ("memories", cell)
        elif info is None:
            classes[name] = None
        elif info.gating or any(GATE_WRAPPER.match(part) for part in parts[:-1]):
            classes[name] = ("clock tree", "clock gates")
        elif name.startswith("clkbuf_delay"):
            classes[name] = ("clock tree", "delay buffers")
        elif name.startswith("clkbuf_memory_"):
            classes[name] = ("clock tree", "memory clock buffers")
        elif name.startswith("clkbuf_") or name in clock_members:
            classes[name] = ("clock tree", "tree buffers")
        elif HOLD.match(name):
            classes[name] = ("hold cells", "hold cells")
        elif SPARE.match(name):
            classes[name] = ("spare cells", "spare cells")
        elif info.is_flop():
            classes[name] = ("register", unit_of[name]) if name in unit_of else None
        elif info.storage:
            classes[name] = None
        elif name in unit_of:
            classes[name] = ("logic", unit_of[name])
        elif PORT_BUFFER.match(name):
            classes[name] = ("rest", "port buffers")
        elif cell.startswith("TIE"):
            classes[name] = ("rest", "tie cells")
        elif SCAN_ENABLE.match(name):
            classes[name] = ("rest", "scan enable tree")
        elif REPAIR.match(name) or TOP_LOGIC.match(name):
            unit, reason = cell_unit(pins, info, network, unit_of)
            if unit:
                classes[name] = ("logic", unit)
                attributed[reason] += 1
            else:
                classes[name] = ("rest", "repair and top-level cells, no unit")
        else:
            classes[name] = None
    return classes, attributed


# power of the load window, by the check's own session, then per instance, with the registers' clock pins apart
def power_run(args):
    idle_power.window_activity(args, ["load"])
    reports = {name: os.path.join(args.build, file) for name, file in
               (("check", "load.json"), ("instances", "instances.txt"), ("clock pins", "register_clock_pins.txt"))}
    for path in reports.values():
        if os.path.exists(path):
            os.remove(path)
    environment = idle_power.power_environment(args, "load", reports["check"])
    environment.update(POWER_INSTANCES=reports["instances"], POWER_CLOCK_PINS=reports["clock pins"])
    log = os.path.join(args.build, "load_power.log")
    with open(log, "w") as handle:
        session = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "4", "scripts/power_breakdown.tcl"],
                                 env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if session.returncode or not all(os.path.isfile(path) for path in reports.values()):
        fail(f"the power run failed, see {log}")
    return reports, idle_power.annotated_share(log, "load")


def breakdown(args, reports, share, started):
    check_mw = idle_power.standard_cell_power(reports["check"])
    power = read_report(reports["instances"])
    clock_pins = read_report(reports["clock pins"])

    # classes of the netlist's instances
    instances = liberty_models.read_netlist(args.netlist)
    names = {cell for cell, _, _ in instances} - idle_power.MEMORIES
    cells = liberty_models.read_cells(names)
    design = json.load(open(args.design))
    clock_members = clock_network(instances, cells, design["clocks"][0]["port"])
    classes, attributed = classify(instances, cells, clock_members)
    unclassified = sorted(name for name, found in classes.items() if found is None)
    if unclassified:
        fail(f"{len(unclassified)} instances are in no class, such as {', '.join(unclassified[:5])}")
    if set(power) != set(classes):
        missing = sorted(set(classes) - set(power))[:5]
        extra = sorted(set(power) - set(classes))[:5]
        fail(f"the report and the netlist name different instances (not reported: {missing}, not in the netlist: {extra})")
    flops = {name for name, found in classes.items() if found[0] == "register"}
    stored = {name for name in clock_pins if classes.get(name, ("",))[0] != "memories"}
    if stored != flops:
        fail(f"the registers of the clock-pin run are not the netlist's flops "
             f"({len(stored - flops)} extra, {len(flops - stored)} missing)")

    # sums by class
    rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for threshold in THRESHOLDS.values():
        rows[("leakage", threshold)] = [0, 0.0, 0.0, 0.0]
    memories = defaultdict(lambda: [0, 0.0, 0.0, 0.0])

    def add(table, key, internal, switching, leakage, count=1):
        row = table[key]
        row[0] += count
        row[1] += internal * 1e3
        row[2] += switching * 1e3
        row[3] += leakage * 1e3

    leakage_shift = [0.0, 0.0]
    for cell, raw_name, _ in instances:
        name = raw_name.lstrip("\\")
        group, label = classes[name]
        internal, switching, leakage = power[name]
        if group == "memories":
            add(memories, label, internal, switching, leakage)
            continue
        threshold = VT_SUFFIX.search(cell)
        if not threshold:
            fail(f"{name} ({cell}) has no threshold voltage in its cell name")
        add(rows, ("leakage", THRESHOLDS[threshold.group(1)]), 0.0, 0.0, leakage)
        if group == "register":
            # The session reads each pin's duty to three decimals, so a register's leakage and clock pin
            # move by a few parts in ten thousand between the two runs.
            clock_internal, _, clock_leakage = clock_pins[name]
            leakage_shift[0] += leakage
            leakage_shift[1] += clock_leakage
            if abs(clock_leakage - leakage) > 0.01 * leakage or clock_internal > 1.01 * internal:
                fail(f"the clock-pin run of {name} differs from the first beyond the rounding of its duties")
            add(rows, ("register clock pins", label), clock_internal, 0.0, 0.0)
            add(rows, ("register data", label), internal - clock_internal, switching, 0.0)
        else:
            add(rows, (group, label), internal, switching, 0.0)
    if abs(leakage_shift[1] - leakage_shift[0]) > 1e-4 * leakage_shift[0]:
        fail(f"the registers leak {leakage_shift[1] * 1e3:.6f} mW in the clock-pin run against {leakage_shift[0] * 1e3:.6f} mW, "
             "so their pins' states were not kept")

    total = sum(row[1] + row[2] + row[3] for row in rows.values())
    difference = total - check_mw
    difference_pct = 100.0 * difference / check_mw

    # report
    parasitics = "extracted parasitics" if args.spef else "parasitics estimated from placement"
    lines = [f"Standard-cell power by class of {args.netlist} ({design['top']}, {args.design}, clock period "
             f"{design['clocks'][0]['period_ns']} ns) at TT, in the load window of the workload, with {parasitics}",
             f"Pins annotated by the window's activity: {share:.2f}%",
             "The dynamic classes carry internal and switching power, and the leakage classes all the leakage.", "",
             f"{'Class':<40} {'Cells':>6} {'Internal':>9} {'Switching':>9} {'Leakage':>9} {'Total':>9} {'Share':>7}",
             f"{'':<40} {'':>6} {'mW':>9} {'mW':>9} {'mW':>9} {'mW':>9} {'%':>7}"]
    table = []
    for group in GROUPS:
        members = sorted((key for key in rows if key[0] == group), key=lambda key: -sum(rows[key][1:]))
        if not members:
            continue
        group_sum = [sum(rows[key][index] for key in members) for index in range(4)]
        group_total = sum(group_sum[1:])
        lines.append(f"{group:<40} {group_sum[0]:>6} {group_sum[1]:>9.3f} {group_sum[2]:>9.3f} {group_sum[3]:>9.3f} "
                     f"{group_total:>9.3f} {100 * group_total / total:>7.2f}")
        table.append([group, "all", group_sum[0], *(f"{value:.6f}" for value in group_sum[1:]), f"{group_total:.6f}",
                      f"{100 * group_total / total:.4f}"])
        for key in members:
            count, internal, switching, leakage = rows[key]
            row_total = internal + switching + leakage
            lines.append(f"  {key[1]:<38} {count:>6} {internal:>9.3f} {switching:>9.3f} {leakage:>9.3f} "
                         f"{row_total:>9.3f} {100 * row_total / total:>7.2f}")
            table.append([group, key[1], count, f"{internal:.6f}", f"{switching:.6f}", f"{leakage:.6f}",
                          f"{row_total:.6f}", f"{100 * row_total / total:.4f}"])
    lines += ["", f"Sum of the classes {total:.3f} mW, the idle-power check's full-load figure {check_mw:.3f} mW, "
                  f"difference {difference:+.4f} mW ({difference_pct:+.3f}%, limit {TOLERANCE_PCT:.0f}%)"]
    lines.append("Repair and top-level cells put into a unit's logic: " + ", ".join(
        f"{attributed[reason]} by the {reason}" for reason in ("driven net", "loads", "driver")))
    lines += ["", "Memories, apart and an estimate, since their views charge each clock edge whatever the enable:"]
    for label in sorted(memories):
        count, internal, switching, leakage = memories[label]
        lines.append(f"  {label:<38} {count:>6} {internal:>9.3f} {switching:>9.3f} {leakage:>9.3f} "
                     f"{internal + switching + leakage:>9.3f}")
        table.append(["memories (estimate)", label, count, f"{internal:.6f}", f"{switching:.6f}", f"{leakage:.6f}",
                      f"{internal + switching + leakage:.6f}", ""])
    lines.append(f"Run time {time.time() - started:.0f} s")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.build, "breakdown.txt"), "w") as handle:
        handle.write(text)
    with open(os.path.join(args.build, "breakdown.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group", "class", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct"])
        writer.writerows(table)
    print(text, end="")

    if abs(difference_pct) > TOLERANCE_PCT:
        fail(f"the classes sum to {total:.3f} mW against the check's {check_mw:.3f} mW, {difference_pct:+.2f}%")
    print(f"power breakdown: PASS, {total:.3f} mW in {len(rows)} classes against the check's {check_mw:.3f} mW "
          f"({difference_pct:+.3f}%)")


def main():
    started = time.time()
    parser = idle_power.arguments()
    parser.add_argument("--build", default="build/power_breakdown")
    args = parser.parse_args()
    for path in [args.netlist, args.spef or args.def_file, args.design]:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    os.makedirs(args.build, exist_ok=True)
    reports, share = power_run(args)
    breakdown(args, reports, share, started)


if __name__ == "__main__":
    main()
