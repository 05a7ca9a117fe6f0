#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_models  # noqa: E402
from idle_power import MEMORIES, NET_LINE, free_clock, numbers  # noqa: E402

FLOP_NAME = re.compile(r"^(.*?)\$_\w+_$")
TRAILING_INDEX = re.compile(r"(\[\d+\])+$")
INNER_INDEX = re.compile(r"\[\d+\]")


def fail(text):
    print(f"clock activity: FAIL, {text}")
    sys.exit(1)


# A flop of register r, bit b, is named r[b]$_KIND_ by synthesis. Generate indices inside the path are
# folded too, so the lanes and banks of one RTL register count as one row.
def register_of(flop):
    found = FLOP_NAME.match(flop)
    if not found:
        return None
    return INNER_INDEX.sub("[*]", TRAILING_INDEX.sub("", found.group(1)))


def read_saif(path, scope):
    duration, unit = None, None
    pins = defaultdict(dict)
    stack, path_names = [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if NET_LINE.match(line):
                if stack[-1] is None and len(path_names) == len(scope) + 1 and path_names[:-1] == scope:
                    _, name, values = numbers(line)
                    pins[path_names[-1]][name.replace("\\", "")] = dict(values)["TC"]
            elif stripped.startswith("(DURATION"):
                duration = int(stripped[9:-1])
            elif stripped.startswith("(TIMESCALE"):
                found = re.fullmatch(r"\(TIMESCALE\s+(\d+)\s*(ps|ns)\)", stripped)
                if not found:
                    raise ValueError(f"line {number}: timescale {stripped}")
                unit = int(found.group(1)) * (1e-3 if found.group(2) == "ps" else 1.0)
            elif stripped.startswith("(INSTANCE"):
                stack.append(stripped.split(None, 1)[1].replace("\\", ""))
                path_names.append(stack[-1])
            elif stripped.startswith("(") and not stripped.endswith(")"):
                stack.append(None)
            elif stripped == ")":
                if not stack:
                    raise ValueError(f"line {number}: unbalanced")
                if stack.pop() is not None:
                    path_names.pop()
            elif stripped and not stripped.startswith("(") and not stripped.startswith("//"):
                raise ValueError(f"line {number}: {stripped[:60]}")
    if stack:
        raise ValueError("the file ends inside a group")
    if duration is None or unit is None:
        raise ValueError("no duration or timescale")
    return duration * unit, pins


# the clock gate (or port) whose output reaches a net through buffers and inverters
def clock_source(net, drivers, cells, memo):
    seen = []
    while net not in memo:
        seen.append(net)
        if net not in drivers or len(seen) > 64:
            memo[net] = net
            break
        cell, name, pins = drivers[net]
        info = cells[cell]
        if info.gating:
            memo[net] = name.lstrip("\\")
            break
        inputs = [pin for pin, (direction, _) in info.pins.items() if direction == "input"]
        if info.storage or len(inputs) != 1:
            memo[net] = name.lstrip("\\")
            break
        net = pins[inputs[0]]
    for visited in seen:
        memo[visited] = memo[net]
    return memo[net]


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(value).rjust(width) if isinstance(value, (int, float)) or value[:1].isdigit()
                               else str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("saif", help="activity of the load window, as the idle-power check writes it")
    parser.add_argument("--design", default="design.json", help="design description, for the clock period")
    parser.add_argument("--scope", default="power_top/bench/dut", help="instance of the netlist in the SAIF")
    parser.add_argument("--rows", type=int, default=40, help="registers in the table, the most wasteful first")
    parser.add_argument("--out", default="build/scripts/clock_activity/registers.rst")
    args = parser.parse_args()
    for path in (args.netlist, args.saif, args.design):
        if not os.path.isfile(path):
            fail(f"no file {path}")

    clock = json.load(open(args.design))["clocks"][0]
    instances = liberty_models.read_netlist(args.netlist)
    names = {cell for cell, _, _ in instances} - MEMORIES
    cells = liberty_models.read_cells(names)
    if names - set(cells):
        fail(f"no Liberty view of {', '.join(sorted(names - set(cells)))}")
    try:
        duration_ns, activity = read_saif(args.saif, args.scope.split("/"))
    except ValueError as error:
        fail(f"{args.saif} is not read: {error}")
    window_cycles = duration_ns / clock["period_ns"]
    free_nets, _ = free_clock(instances, cells, clock["port"])

    drivers = {}
    for cell, name, pins in instances:
        info = cells.get(cell)
        for pin, net in pins.items():
            if info and pin in info.pins and info.pins[pin][0] == "output":
                drivers[net] = (cell, name, pins)

    # clocked cycles and value changes of each flop
    registers = defaultdict(lambda: {"bits": 0, "clocked": 0.0, "changes": 0, "gates": set(), "mux": 0})
    memo = {}
    for cell, name, pins in instances:
        info = cells.get(cell)
        if not info or not info.is_flop():
            continue
        flop = name.lstrip("\\")
        register = register_of(flop)
        if register is None:
            fail(f"flop {flop} is not named after a register")
        if flop not in activity:
            fail(f"flop {flop} has no activity in {args.saif}")
        clock_pin = next(pin for pin in info.pins if pin in ("CLK", "CP", "CK"))
        outputs = [pin for pin in info.outputs() if pin in activity[flop]]
        if not outputs:
            fail(f"flop {flop} has no output in {args.saif}")
        # The dump misses the free clock, so a flop on it is clocked every cycle of the window.
        if clock_pin in activity[flop]:
            clocked = activity[flop][clock_pin] / 2
        elif pins.get(clock_pin) in free_nets:
            clocked = window_cycles
        else:
            fail(f"flop {flop} has no clock activity and is not on the free clock")
        entry = registers[register]
        entry["bits"] += 1
        entry["clocked"] += clocked
        entry["changes"] += max(activity[flop][pin] for pin in outputs)
        source = clock_source(pins[clock_pin], drivers, cells, memo)
        entry["gates"].add(INNER_INDEX.sub("[*]", re.sub(r"\.u_icg$", "", source)))
        entry["mux"] += "$_DFFE_" in flop
    if not registers:
        fail(f"no flop in {args.netlist}")

    # idle clock edges: a clock edge on a bit whose value stays
    for entry in registers.values():
        entry["idle"] = max(entry["clocked"] - entry["changes"], 0.0)
    ranked = sorted(registers.items(), key=lambda item: -item[1]["idle"])
    total_idle = sum(entry["idle"] for entry in registers.values())
    total_clocked = sum(entry["clocked"] for entry in registers.values())
    total_bits = sum(entry["bits"] for entry in registers.values())
    if total_clocked == 0:
        fail("no flop is clocked in the window")

    rows = []
    for register, entry in ranked[:args.rows]:
        bits = entry["bits"]
        mux = "all" if entry["mux"] == bits else (f"{entry['mux']}" if entry["mux"] else "none")
        rows.append([f"``{register}``", bits, ", ".join(f"``{gate}``" for gate in sorted(entry["gates"])),
                     f"{entry['clocked'] / bits:.0f}", f"{entry['changes'] / bits:.0f}",
                     f"{100.0 * entry['idle'] / entry['clocked']:.1f}" if entry["clocked"] else "-",
                     f"{entry['idle'] / 1e6:.2f}", f"{100.0 * entry['idle'] / total_idle:.1f}", mux])
    header = ["Register", "Bits", "Clock gate", "Clocked", "Changes", "Idle %", "Idle edges (M)", "Share %", "Hold mux"]
    summary = (f"Window of {duration_ns:.0f} ns, {window_cycles:.0f} cycles of {clock['period_ns']} ns; {total_bits} flops in "
               f"{len(registers)} registers take {total_clocked / 1e6:.2f} M clock edges, {total_idle / 1e6:.2f} M of them "
               f"({100.0 * total_idle / total_clocked:.1f}%) on a bit whose value stays. Clocked and Changes are per bit. An "
               f"idle edge is one on a bit that keeps its value, so the figure bounds what a gate on the load enable "
               f"saves. Hold mux counts the bits that synthesis built with a hold mux.")
    text = table(rows, header)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(summary + "\n\n" + text + "\n")
    print(summary)
    print(text)
    print(f"clock activity: {len(rows)} of {len(registers)} registers in {args.out}")


if __name__ == "__main__":
    main()
