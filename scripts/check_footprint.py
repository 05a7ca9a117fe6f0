#!/usr/bin/env python3
"""Compares the footprint of two abstract LEF views: outline, origin and every pin with its shapes."""
import argparse
import re
import sys


def fail(message):
    print(f"check-footprint: FAIL: {message}")
    sys.exit(1)


def read_macro(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    outline = {"MACRO": name}
    for key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
        found = re.search(rf"^  {key} (.*?) ;$", body, re.M)
        outline[key] = found.group(1).split() if found else None
    if outline["SIZE"] is None:
        fail(f"{path} gives no SIZE")

    pins = {}
    for pin, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.M | re.S):
        direction = re.search(r"^    DIRECTION (\S+) ;$", pin_body, re.M)
        use = re.search(r"^    USE (\S+) ;$", pin_body, re.M)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    fail(f"{path}: pin {pin} has a shape before any layer")
                shapes.append((layer, *(round(float(value), 4) for value in words[1:5])))
            elif words[:1] in (["POLYGON"], ["VIA"]):
                fail(f"{path}: pin {pin} has a {words[0]} shape, which this check does not read")
        if not shapes:
            fail(f"{path}: pin {pin} has no shape")
        pins[pin] = {"direction": direction.group(1) if direction else None,
                     "use": use.group(1) if use else None, "shapes": sorted(shapes)}
    declared = len(re.findall(r"^  PIN ", body, re.M))
    if declared != len(pins):
        fail(f"{path}: read {len(pins)} of {declared} pins")
    return outline, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="LEF of the 1.125 GHz block")
    parser.add_argument("grade", help="LEF of the grade")
    args = parser.parse_args()
    reference_outline, reference_pins = read_macro(args.reference)
    grade_outline, grade_pins = read_macro(args.grade)

    differences = []
    for key, value in reference_outline.items():
        if grade_outline[key] != value:
            differences.append(f"{key} {grade_outline[key]} against {value}")
    for pin in sorted(set(reference_pins) | set(grade_pins)):
        if pin not in grade_pins:
            differences.append(f"pin {pin} missing")
            continue
        if pin not in reference_pins:
            differences.append(f"pin {pin} added")
            continue
        for key in ("direction", "use", "shapes"):
            if grade_pins[pin][key] != reference_pins[pin][key]:
                differences.append(f"pin {pin} {key} {grade_pins[pin][key]} against {reference_pins[pin][key]}")

    if differences:
        for line in differences[:20]:
            print(f"check-footprint: {line}")
        fail(f"{args.grade} differs from the 1.125 GHz block in {len(differences)} items")
    shapes = sum(len(pin["shapes"]) for pin in grade_pins.values())
    supplies = sum(1 for pin in grade_pins.values() if pin["use"] in ("POWER", "GROUND"))
    print(f"check-footprint: pass: outline {' x '.join(grade_outline['SIZE'][::2])} um, {len(grade_pins)} pins "
          f"({supplies} supply) with {shapes} shapes equal to {args.reference}")


if __name__ == "__main__":
    main()
