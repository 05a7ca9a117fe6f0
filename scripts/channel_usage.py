"""Cells in the channels between the memories of a layout, and in the band below them.

Each gap between two memories of the north row, and the strip west of the first, is a channel from
the row's lowest memory edge to the core's top. The band is the core below that edge. For each it
counts the registers, hold cells and spare groups and gives the cell area against the rows' area.

    python3 scripts/channel_usage.py build/compact/flow/final.def --lef LEF...
"""

import argparse
import re
import sys


def read_lef(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                start = re.match(r"MACRO (\S+)", line)
                if start:
                    name = start.group(1)
                size = re.match(r"\s+SIZE ([\d.]+) BY ([\d.]+)", line)
                if size and name:
                    sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path, sizes):
    units = None
    core = None
    cells = []
    in_components = False
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                fields = line.split()
                rows.append((int(fields[3]), int(fields[4])))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                start = re.match(r"\s*- (\S+) (\S+)", line)
                if start:
                    name, master = start.groups()
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if place:
                    if master not in sizes:
                        sys.exit(f"channel_usage: no size for {master}")
                    width, height = sizes[master]
                    x, y = int(place.group(1)) / units, int(place.group(2)) / units
                    orient = place.group(3)
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    cells.append((name, master, x, y, width, height))
    if units is None or not rows:
        sys.exit(f"channel_usage: {path} has no units or rows")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    sizes = read_lef(args.lef)
    cells = read_def(args.def_file, sizes)
    memories = sorted((c for c in cells if c[1].startswith("fakeram")), key=lambda c: c[2])
    if len(memories) != 10:
        sys.exit(f"channel_usage: found {len(memories)} memories, not 10")
    others = [c for c in cells if not c[1].startswith("fakeram")]
    row_bottom = min(m[3] for m in memories)
    core_x0 = min(c[2] for c in others)
    core_x1 = max(c[2] + c[4] for c in others)
    core_y0 = min(c[3] for c in others)
    core_y1 = max(c[3] + c[5] for c in others)

    regions = []
    west = core_x0
    previous = "west edge"
    for memory in memories + [None]:
        east = memory[2] if memory else core_x1
        label = f"{previous} | {memory[0].split('.')[0] + '.' + memory[0].split('.')[1] if memory else 'east edge'}"
        if east - west > 1.0:
            regions.append((label, west, east, row_bottom, core_y1))
        if memory:
            west = memory[2] + memory[4]
            previous = memory[0].split(".")[0] + "." + memory[0].split(".")[1]
    regions.append(("band below the row", core_x0, core_x1, core_y0, row_bottom))

    print(f"{'region':58s} {'width':>6s} {'regs':>5s} {'hold':>5s} {'spare':>5s} {'area':>7s} {'fill':>5s}")
    for label, x0, x1, y0, y1 in regions:
        inside = [c for c in others if x0 <= c[2] + c[4] / 2 < x1 and y0 <= c[3] + c[5] / 2 < y1]
        logic = [c for c in inside if not re.match(r"(FILLER|TAPCELL)", c[1])]
        registers = sum(1 for c in logic if c[1].startswith(("SDF", "DFF")))
        hold = sum(1 for c in logic if c[0].startswith("hold"))
        spares = len({c[0].split("_")[1] for c in logic if c[0].startswith("spare_")})
        area = sum(c[4] * c[5] for c in logic)
        room = (x1 - x0) * (y1 - y0)
        print(f"{label:58s} {x1 - x0:6.2f} {registers:5d} {hold:5d} {spares:5d} {area:7.1f} {100 * area / room:4.0f}%")


if __name__ == "__main__":
    main()
