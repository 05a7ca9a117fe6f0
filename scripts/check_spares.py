#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

REACH_UM = 25.0
SHARE_MIN = 0.01
SHARE_MAX = 0.03
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
SPARE = re.compile(r"^spare_(\d+)_")


def fail(message):
    print(f"check-spares: FAIL: {message}")
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "CLASS":
                    classes[name] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, classes


def read_components(path):
    units = None
    components = []
    inside = False
    with open(path) as deffile:
        for line in deffile:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "COMPONENTS":
                inside = True
            elif inside and words[0] == "END" and words[1] == "COMPONENTS":
                inside = False
            elif inside and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match:
                    fail(f"unplaced or unread component: {line.strip()}")
                components.append((words[1], words[2], int(match.group(2)), int(match.group(3))))
    if units is None or not components:
        fail(f"no units or components in {path}")
    return units, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    sizes, classes = read_lef_sizes(args.lef)
    units, components = read_components(args.def_file)

    cell_area = 0.0
    spare_area = 0.0
    registers = []
    groups = defaultdict(list)
    for name, master, x, y in components:
        if master not in sizes:
            fail(f"{name}: no LEF size for {master}")
        kind = classes.get(master, "")
        if kind.startswith("BLOCK") or kind in ("CORE WELLTAP", "CORE SPACER"):
            continue
        width, height = sizes[master]
        area = width * height
        cell_area += area
        x0 = x / units
        y0 = y / units
        spare = SPARE.match(name)
        if spare:
            spare_area += area
            groups[int(spare.group(1))].append((master, x0, y0, x0 + width, y0 + height))
        elif REGISTER.match(master):
            registers.append((name, x0 + width / 2, y0 + height / 2))

    if not groups:
        fail("no spare cells (instances named spare_*)")
    if not registers:
        fail("no registers")

    mixes = Counter(tuple(sorted(Counter(cell[0] for cell in cells).items())) for cells in groups.values())
    mix, _ = mixes.most_common(1)[0]
    odd = [index for index, cells in groups.items() if tuple(sorted(Counter(cell[0] for cell in cells).items())) != mix]

    centres = []
    spread = 0.0
    for index, cells in sorted(groups.items()):
        x0 = min(cell[1] for cell in cells)
        y0 = min(cell[2] for cell in cells)
        x1 = max(cell[3] for cell in cells)
        y1 = max(cell[4] for cell in cells)
        centres.append((index, (x0 + x1) / 2, (y0 + y1) / 2))
        spread = max(spread, x1 - x0, y1 - y0)

    worst = (0.0, None, None)
    total = 0.0
    for name, x, y in registers:
        distance, index = min((math.hypot(x - cx, y - cy), index) for index, cx, cy in centres)
        total += distance
        if distance > worst[0]:
            worst = (distance, name, index)

    share = spare_area / cell_area
    print(f"check-spares: {len(groups)} groups of {sum(count for _, count in mix)} cells "
          f"({', '.join(f'{count} {master}' for master, count in mix)}), widest {spread:.2f} um")
    print(f"check-spares: {len(registers)} registers, nearest group at {total / len(registers):.1f} um on average "
          f"and {worst[0]:.1f} um at most ({worst[1]}, group {worst[2]}); limit {REACH_UM:.0f} um")
    print(f"check-spares: spare area {spare_area:.1f} um2 of {cell_area:.1f} um2 of standard cells, "
          f"{100 * share:.2f}%; limits {100 * SHARE_MIN:.0f}% to {100 * SHARE_MAX:.0f}%")

    problems = []
    if odd:
        problems.append(f"groups {', '.join(map(str, odd))} differ from the mix of the others")
    if worst[0] > REACH_UM:
        problems.append(f"register {worst[1]} lies {worst[0]:.1f} um from the nearest spare group, beyond {REACH_UM:.0f} um")
    if not SHARE_MIN <= share <= SHARE_MAX:
        problems.append(f"spares take {100 * share:.2f}% of the standard-cell area")
    if problems:
        fail("; ".join(problems))
    print("check-spares: pass")


if __name__ == "__main__":
    main()
