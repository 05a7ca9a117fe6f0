#!/usr/bin/env python3
"""Split the static drop of a supply net by layer and via level, from a sign-off ir run."""

import argparse
import csv
import heapq
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

import numpy

# sheet resistance in ohm a square and cut resistance in ohm a cut, as sign-off takes them for ASAP7
RESISTANCE = {
    "M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463,
    "M6": 0.38, "M7": 0.401, "M8": 0.401, "M9": 0.401,
    "V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8,
    "V6": 8.2, "V7": 8.2, "V8": 6.3,
}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
DBU = 1000

ORDER = ["M9", "V8", "M8", "V7", "M7", "V6", "M6", "V5", "M5", "V4", "V3", "V2", "M2", "V1", "M1",
         "V5 memory", "M5 memory", "V4 memory", "M4 memory"]
GROUPS = {
    "M9/M8 mesh": ["M9", "V8", "M8"],
    "M7 straps": ["M7"],
    "M6 straps": ["M6"],
    "M5 straps": ["M5"],
    "via arrays V7 to V2": ["V7", "V6", "V5", "V4", "V3", "V2"],
    "M1/M2 rails": ["M2", "V1", "M1"],
    "memory M5 grids": ["V5 memory", "M5 memory", "V4 memory", "M4 memory"],
}


def read_tech(path):
    vias = {}
    pitches = {}
    cut_classes = {}
    via = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif words[0] == "LAYER" and len(words) >= 2:
                layer = words[1]
            elif via and words[0] == "RECT" and layer.startswith("V"):
                x0, y0, x1, y1 = (round(float(v) * DBU) for v in words[1:5])
                vias[via].append((layer, (x0 + x1) / 2, (y0 + y1) / 2, x1 - x0, y1 - y0))
            elif via and words[0] == "END" and words[1:2] == [via]:
                via = None
            elif words[0] == "PITCH" and words[-1] == ";" and layer not in pitches:
                values = [float(v) for v in words[1:-1] if re.fullmatch(r"[\d.]+", v)]
                if values:
                    pitches[layer] = round(min(values) * DBU)
            match = re.search(r"CUTCLASS \S+ WIDTH ([\d.]+) LENGTH ([\d.]+) CUTS (\d+)", line)
            if match:
                width, length = (round(float(v) * DBU) for v in match.groups()[:2])
                cut_classes[(layer, width, length)] = int(match.group(3))
                cut_classes[(layer, length, width)] = int(match.group(3))
    return vias, pitches, cut_classes


def read_macro_pins(path, net):
    size = None
    rects = []
    in_pin = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (round(float(words[1]) * DBU), round(float(words[3]) * DBU))
            elif words[0] == "PIN":
                in_pin = words[1] == net
            elif in_pin and words[0] == "END" and words[1:2] == [net]:
                in_pin = False
            elif in_pin and words[0] == "LAYER":
                layer = words[1]
            elif in_pin and words[0] == "RECT":
                rects.append((layer, *(round(float(v) * DBU) for v in words[1:5])))
    return size, rects


def place_rect(rect, origin, orient, size):
    layer, x0, y0, x1, y1 = rect
    width, height = size
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    return layer, origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1


def generated_cuts(words):
    cut = words[words.index("LAYERS") + 2]
    cut_x, cut_y = (int(v) for v in words[words.index("CUTSIZE") + 1:][:2])
    space_x, space_y = (int(v) for v in words[words.index("CUTSPACING") + 1:][:2])
    rows, columns = (int(v) for v in words[words.index("ROWCOL") + 1:][:2])
    offset_x = offset_y = 0
    if "OFFSET" in words:
        bottom_x, bottom_y, top_x, top_y = (int(v) for v in words[words.index("OFFSET") + 1:][:4])
        offset_x, offset_y = (top_x - bottom_x) / 2, (top_y - bottom_y) / 2
    span_x = columns * cut_x + (columns - 1) * space_x
    span_y = rows * cut_y + (rows - 1) * space_y
    cuts = []
    for row in range(rows):
        for column in range(columns):
            x = -span_x / 2 + cut_x / 2 + column * (cut_x + space_x) + offset_x
            y = -span_y / 2 + cut_y / 2 + row * (cut_y + space_y) + offset_y
            cuts.append((cut, x, y, cut_x, cut_y))
    return cuts


def read_def(path, net, tech_vias, lef_dir):
    vias = dict(tech_vias)
    rects = defaultdict(list)
    placed_vias = []
    macros = []
    section = None
    current_net = None
    pending = ""
    point = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith(("VIAS", "COMPONENTS", "SPECIALNETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                if section == "SPECIALNETS":
                    break
                section = None
                continue

            if section == "VIAS":
                pending += line
                if not pending.rstrip().endswith(";"):
                    continue
                text, pending = pending, ""
                words = text.split()
                if "VIARULE" in words:
                    vias[words[1]] = generated_cuts(words)
                else:
                    cuts = []
                    for match in re.finditer(r"\+ RECT (V\d) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                        x0, y0, x1, y1 = (int(match.group(i)) for i in range(2, 6))
                        cuts.append((match.group(1), (x0 + x1) / 2, (y0 + y1) / 2, x1 - x0, y1 - y0))
                    vias[words[1]] = cuts

            elif section == "COMPONENTS" and "+ FIXED" in line:
                match = re.match(r"\s+- (\S+) (\S+) .*\+ FIXED \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    origin = (int(match.group(3)), int(match.group(4)))
                    macros.append((match.group(1), match.group(2), origin, match.group(5)))

            elif section == "SPECIALNETS":
                match = re.match(r"\s+- (\S+)", line)
                if match:
                    current_net = match.group(1)
                    continue
                match = re.match(r"\s+(?:\+ ROUTED|NEW) (\S+) (\d+)(.*)", line)
                if current_net != net or not match:
                    continue
                layer, width, rest = match.group(1), int(match.group(2)), match.group(3)
                points = [(int(a), int(b)) for a, b in point.findall(rest)]
                via = re.search(r"\)\s+(\w+)\s*;?\s*$", rest)
                if via and len(points) == 1:
                    placed_vias.append((via.group(1), points[0]))
                elif len(points) == 2 and width > 0:
                    (x0, y0), (x1, y1) = points
                    half = width / 2
                    if y0 == y1:
                        rects[layer].append((min(x0, x1), y0 - half, max(x0, x1), y0 + half))
                    else:
                        rects[layer].append((x0 - half, min(y0, y1), x0 + half, max(y0, y1)))

    macro_boxes = []
    pin_centres = {}
    for name, master, origin, orient in macros:
        name = name.replace("\\", "")
        lef = os.path.join(lef_dir, master + ".lef")
        if not os.path.exists(lef):
            continue
        size, pins = read_macro_pins(lef, net)
        if size is None or not pins:
            continue
        macro_boxes.append((origin[0], origin[1], origin[0] + size[0], origin[1] + size[1]))
        pin_centres[name] = []
        for pin in pins:
            layer, x0, y0, x1, y1 = place_rect(pin, origin, orient, size)
            rects[layer].append((x0, y0, x1, y1))
            pin_centres[name].append((layer, (x0 + x1) / 2, (y0 + y1) / 2))

    cuts = []
    for name, (x, y) in placed_vias:
        for layer, dx, dy, size_x, size_y in vias.get(name, []):
            cuts.append((layer, x + dx, y + dy, size_x, size_y))
    return rects, cuts, macro_boxes, pin_centres


class PointIndex:
    def __init__(self, nodes, position, size):
        self.size = size
        self.position = position
        self.buckets = defaultdict(list)
        for node in nodes:
            x, y = position[node]
            self.buckets[(int(x // size), int(y // size))].append(node)

    def nearest(self, x, y, reach=2):
        best = None
        best_distance = math.inf
        cx, cy = int(x // self.size), int(y // self.size)
        for ring in range(reach + 1):
            for i in range(cx - ring, cx + ring + 1):
                for j in range(cy - ring, cy + ring + 1):
                    if max(abs(i - cx), abs(j - cy)) != ring:
                        continue
                    for node in self.buckets.get((i, j), ()):
                        px, py = self.position[node]
                        distance = math.hypot(px - x, py - y)
                        if distance < best_distance:
                            best, best_distance = node, distance
            if best is not None and best_distance <= ring * self.size:
                break
        return best, best_distance

    def within(self, x, y, radius):
        cx, cy = int(x // self.size), int(y // self.size)
        reach = int(radius // self.size) + 1
        for i in range(cx - reach, cx + reach + 1):
            for j in range(cy - reach, cy + reach + 1):
                for node in self.buckets.get((i, j), ()):
                    px, py = self.position[node]
                    if abs(px - x) <= radius and abs(py - y) <= radius:
                        yield node


class RectIndex:
    def __init__(self, rects, size=5000):
        self.size = size
        self.rects = rects
        self.buckets = defaultdict(list)
        for index, (x0, y0, x1, y1) in enumerate(rects):
            for i in range(int(x0 // size), int(x1 // size) + 1):
                for j in range(int(y0 // size), int(y1 // size) + 1):
                    self.buckets[(i, j)].append(index)

    def containing(self, x, y):
        for index in self.buckets.get((int(x // self.size), int(y // self.size)), ()):
            x0, y0, x1, y1 = self.rects[index]
            if x0 <= x <= x1 and y0 <= y <= y1:
                yield self.rects[index]


def load_network(path):
    node_index = {}
    layer_of = []
    position = []
    edges = []
    with open(path) as handle:
        reader = csv.reader(handle)
        next(reader)
        for row in reader:
            ends = []
            for layer, x, y in ((row[0], row[1], row[2]), (row[3], row[4], row[5])):
                key = (layer, round(float(x) * DBU), round(float(y) * DBU))
                node = node_index.get(key)
                if node is None:
                    node = node_index[key] = len(layer_of)
                    layer_of.append(layer)
                    position.append(key[1:])
                ends.append(node)
            edges.append((ends[0], ends[1], float(row[6])))
    return layer_of, position, edges


def level_of(layer_a, layer_b):
    if layer_a == layer_b:
        return layer_a
    return "V" + min(layer_a, layer_b, key=LAYERS.index)[1:]


def wire_ohms(edge, layer_of, position, indexes):
    # The solver gives a segment its shape's width across it, so a segment across a
    # wide strap counts the strap's length and is almost free.
    a, b, _ = edge
    layer = layer_of[a]
    (xa, ya), (xb, yb) = position[a], position[b]
    length_x, length_y = abs(xb - xa), abs(yb - ya)
    length = max(length_x, length_y)
    if length == 0:
        return 0.0
    best = None
    for x0, y0, x1, y1 in indexes[layer].containing(xa, ya) if layer in indexes else ():
        if x0 <= xb <= x1 and y0 <= yb <= y1:
            along, across = (x1 - x0, y1 - y0) if length_x > length_y else (y1 - y0, x1 - x0)
            if best is None or along > best[0]:
                best = (along, across)
    if best is None:
        return None
    return RESISTANCE[layer] * length / best[1]


def via_cut_counts(edges, kinds, layer_of, position, cuts, indexes, pitches, cut_classes):
    # The solver puts a node at every cut on both layers, and each node that it keeps
    # takes all cuts within half its layer's node pitch (ten track pitches), nodes on a
    # shape's centre line first. A long cut counts as its cut class says.
    sides = defaultdict(lambda: (set(), set()))
    for (a, b, _), kind in zip(edges, kinds):
        if kind.startswith("V"):
            low, high = sorted((a, b), key=lambda n: LAYERS.index(layer_of[n]))
            sides[kind][0].add(low)
            sides[kind][1].add(high)
    counts = defaultdict(int)
    lost = defaultdict(int)
    for level, (lows, highs) in sides.items():
        owners = []
        for nodes in (lows, highs):
            layer = layer_of[next(iter(nodes))]
            radius = min(10 * DBU, 10 * pitches.get(layer, 1)) / 2
            rank = {}
            for node in nodes:
                x, y = position[node]
                central = any(2 * x == x0 + x1 or 2 * y == y0 + y1 for x0, y0, x1, y1 in indexes[layer].containing(x, y))
                rank[node] = (not central, x, y)
            owners.append((radius, PointIndex(nodes, position, 2 * radius), rank))
        for layer, x, y, size_x, size_y in cuts:
            if layer != level:
                continue
            pair = tuple(min(index.within(x, y, radius), key=rank.get, default=None)
                         for radius, index, rank in owners)
            if None in pair:
                lost[level] += 1
                continue
            counts[pair] += cut_classes.get((layer, size_x, size_y), 1)
    return counts, lost


def solve_drop(edges, ohms, sources, ties):
    # A node's drop follows from the first neighbour settled, since no current flows
    # from a node toward one of larger drop. The feed points are at zero.
    neighbours = defaultdict(list)
    for number, (a, b, current) in enumerate(edges):
        step = current * ohms[number]
        neighbours[a].append((b, step, number))
        neighbours[b].append((a, step, number))
    for group in ties:
        for a in group:
            neighbours[a].extend((b, 0.0, -1) for b in group if b != a)
    drop = {}
    previous = {}
    heap = [(0.0, node, -1, -1) for node in sources]
    heapq.heapify(heap)
    while heap:
        value, node, parent, edge = heapq.heappop(heap)
        if node in drop:
            continue
        drop[node] = value
        previous[node] = (parent, edge)
        for other, step, number in neighbours[node]:
            if other not in drop:
                heapq.heappush(heap, (value + step, other, node, number))
    return drop, previous


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_dir", help="the ir folder of a sign-off run")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF that the run read")
    parser.add_argument("--config", required=True, help="the run's configuration, for its [power] sources")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    parser.add_argument("--tech-lef", default="asap7_tech_1x_201209.lef")
    parser.add_argument("--feed-size", type=float, default=1.6, help="side of a feed point's square pin, um")
    parser.add_argument("--halo", type=float, default=1.0, help="reach of a memory's grid beyond the macro, um")
    parser.add_argument("--pin", help="split this instance's drop as well")
    parser.add_argument("--path", action="store_true", help="print each segment of each path")
    parser.add_argument("--worst-pins", type=int, default=0, help="list the pins that fit worst")
    parser.add_argument("--tolerance", type=float, default=0.5,
                        help="largest difference from the run's pin voltages, mV")
    args = parser.parse_args()

    supply = 0.0 if args.net.upper().startswith("VSS") else args.supply
    with open(args.config, "rb") as handle:
        feed = tomllib.load(handle)["power"]["sources"][args.net]

    tech_vias, pitches, cut_classes = read_tech(os.path.join(args.lef_dir, args.tech_lef))
    rects, cuts, macro_boxes, pin_centres = read_def(args.def_file, args.net, tech_vias, args.lef_dir)
    layer_of, position, edges = load_network(os.path.join(args.ir_dir, f"{args.net}.current.csv"))
    nodes_on = defaultdict(list)
    for node, layer in enumerate(layer_of):
        nodes_on[layer].append(node)

    # resistance of each segment
    indexes = {layer: RectIndex(layer_rects) for layer, layer_rects in rects.items()}
    kinds = [level_of(layer_of[a], layer_of[b]) for a, b, _ in edges]
    counts, lost_cuts = via_cut_counts(edges, kinds, layer_of, position, cuts, indexes, pitches, cut_classes)
    ohms = []
    unmatched = defaultdict(int)
    for edge, kind in zip(edges, kinds):
        if kind.startswith("V"):
            pair = tuple(sorted(edge[:2], key=lambda n: LAYERS.index(layer_of[n])))
            cut_count = counts.get(pair, 0)
            if cut_count == 0:
                unmatched[kind] += 1
            ohms.append(RESISTANCE[kind] / max(cut_count, 1))
        else:
            value = wire_ohms(edge, layer_of, position, indexes)
            if value is None:
                unmatched[kind] += 1
                value = 0.0
            ohms.append(value)

    # Every node under a feed point's square pin is held at the supply. A macro joins
    # its pins through its own terminal, so they are tied together.
    half = args.feed_size / 2 * DBU
    layer_indexes = {layer: PointIndex(nodes, position, 2000) for layer, nodes in nodes_on.items()}
    sources = {node for layer, x, y in feed for node in layer_indexes[layer].within(x * DBU, y * DBU, half)}
    ties = {}
    for name, centres in pin_centres.items():
        ties[name] = set()
        for layer, x, y in centres:
            node, distance = layer_indexes[layer].nearest(x, y) if layer in layer_indexes else (None, 0)
            if node is not None and distance < 2000:
                ties[name].add(node)

    drop, previous = solve_drop(edges, ohms, sources, ties.values())

    # the run's pin voltages against the rebuilt ones
    rails = layer_indexes["M1"]
    pins = []
    with open(os.path.join(args.ir_dir, f"{args.net}.voltage.csv")) as handle:
        reader = csv.reader(handle)
        next(reader)
        for instance, _, _, x, y, volts in reader:
            name = instance.replace("\\", "")
            if name in ties:
                node = min(ties[name], key=lambda n: drop.get(n, math.inf), default=None)
            else:
                node, _ = rails.nearest(float(x) * DBU, float(y) * DBU)
            if node in drop:
                pins.append((abs(supply - float(volts)), name, float(x), float(y), node, name in ties))
    mismatch = numpy.array([abs(drop[node] - run) for run, _, _, _, node, _ in pins]) * 1e3
    residual = numpy.array([abs(abs(drop[a] - drop[b]) - current * ohm)
                            for (a, b, current), ohm in zip(edges, ohms) if a in drop and b in drop]) * 1e3

    print(f"net {args.net}: {len(edges)} segments, {len(drop)} of {len(layer_of)} nodes reached from "
          f"{len(sources)} nodes under {len(feed)} feed points")
    print(f"segments without a wire or cut: {dict(unmatched) or 0}; cuts without a node: {dict(lost_cuts) or 0}")
    print(f"{len(pins)} pins against the run: median {numpy.median(mismatch):.4f} mV, max {mismatch.max():.4f} mV off")
    print(f"segments against their own current: 99.9% within {numpy.percentile(residual, 99.9):.4f} mV, "
          f"max {residual.max():.4f} mV off")
    order = numpy.argsort(-mismatch)
    for index in order[:args.worst_pins]:
        run, name, x, y, node, _ = pins[index]
        print(f"  {name} ({x:.3f}, {y:.3f}): run {run * 1e3:.3f} mV, rebuilt {drop[node] * 1e3:.3f} mV")

    def in_memory(node):
        x, y = position[node]
        halo = args.halo * DBU
        return any(x0 - halo <= x <= x1 + halo and y0 - halo <= y <= y1 + halo for x0, y0, x1, y1 in macro_boxes)

    targets = [("worst pin", max(pins))]
    cells = [pin for pin in pins if not pin[5]]
    if cells and max(cells) != targets[0][1]:
        targets.append(("worst standard cell", max(cells)))
    targets += [("pin", pin) for pin in pins if pin[1] == args.pin]
    for title, (run, name, x, y, node, _) in targets:
        parts = defaultdict(float)
        steps = []
        while previous[node][0] != -1:
            parent, edge = previous[node]
            if edge >= 0:
                label = kinds[edge]
                if label in ("M4", "M5", "V4", "V5") and in_memory(node):
                    label += " memory"
                parts[label] += drop[node] - drop[parent]
                steps.append((label, position[parent], position[node], edges[edge][2], ohms[edge], drop[node]))
            node = parent
        total = sum(parts.values())
        print()
        print(f"{title}: {name} at ({x:.3f}, {y:.3f}), run {run * 1e3:.2f} mV ({run / args.supply * 100:.3f}%), "
              f"rebuilt {total * 1e3:.2f} mV")
        if args.path:
            for label, start, end, current, ohm, value in reversed(steps):
                print(f"  {label:<10} {start} -> {end}: {current:.3g} A x {ohm:.4g} ohm, {value * 1e3:.3f} mV")
        print(f"  {'level':<24} {'mV':>6} {'share':>6}")
        for label in ORDER:
            if parts.get(label, 0) > 0.0005e-3:
                print(f"  {label:<24} {parts[label] * 1e3:6.2f} {parts[label] / total * 100:5.1f}%")
        for group, labels in GROUPS.items():
            value = sum(parts.get(label, 0) for label in labels)
            print(f"  {group:<24} {value * 1e3:6.2f} {value / total * 100:5.1f}%  (group)")

    if mismatch.max() > args.tolerance:
        print(f"the rebuilt grid differs from the run by up to {mismatch.max():.3f} mV at a pin "
              f"(allowed {args.tolerance} mV)", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
