"""Writes a copy of the design's RTL with one line changed, and a file list that runs the bench on it.

Usage: python3 scripts/rtl_fault.py DESIGN.json FAULT --out DIR

Writes DIR/rtl/, DIR/files.f, DIR/run (the bench's plusargs of the run that must fail) and
DIR/expect (the pattern of the failure message that the run must give).

FAULT names an entry of tests/faults/rtl_faults.json. The entry's line must hold exactly its old
text (blanks around it aside), or the script fails, so that a fault that the RTL no
longer has cannot pass unnoticed. The file list names the copied RTL, the testbench's models and
the testbench itself in this tree, so that the bench reads the cases of this tree.
"""

import argparse
import glob
import json
import os
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
TABLE = os.path.join(ROOT, "tests", "faults", "rtl_faults.json")
FIELDS = ("file", "line", "old", "new", "run", "expect")


def read_table():
    """Entries of name: file, line, old text, new text, the bench run that must fail and the
    pattern (extended regular expression) of the failure message that it must give."""
    table = json.load(open(TABLE))
    for name, entry in table.items():
        if sorted(entry) != sorted(FIELDS) or not isinstance(entry["line"], int):
            sys.exit(f"{TABLE}: entry {name} needs exactly {', '.join(FIELDS)}, with an integer line")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("fault")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = read_table()
    if args.fault not in rows:
        sys.exit(f"no fault {args.fault} in {TABLE}")
    path, line, old, new, run, expect = (rows[args.fault][field] for field in FIELDS)
    design = json.load(open(os.path.join(ROOT, args.design)))
    if path not in design["files"]:
        sys.exit(f"{path} is not a file of {args.design}")

    rtl_dir = os.path.join(args.out, "rtl")
    os.makedirs(rtl_dir, exist_ok=True)
    listed = []
    for name in design["files"]:
        lines = open(os.path.join(ROOT, name)).read().split("\n")
        if name == path:
            if line > len(lines) or lines[line - 1].strip() != old:
                found = lines[line - 1].strip() if line <= len(lines) else "(no such line)"
                sys.exit(f"{path}:{line} holds '{found}', not the fault's old text '{old}'")
            indent = lines[line - 1][:len(lines[line - 1]) - len(lines[line - 1].lstrip())]
            lines[line - 1] = indent + new
        target = os.path.join(rtl_dir, os.path.basename(name))
        if target in listed:
            sys.exit(f"two RTL files named {os.path.basename(name)}")
        with open(target, "w") as handle:
            handle.write("\n".join(lines))
        listed.append(target)

    listed += sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.sv")))
    listed += [os.path.join(ROOT, name) for name in design["bench"]["files"]]
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join(os.path.abspath(name) for name in listed) + "\n")
    with open(os.path.join(args.out, "run"), "w") as handle:
        handle.write(run + "\n")
    with open(os.path.join(args.out, "expect"), "w") as handle:
        handle.write(expect + "\n")
    print(f"{args.fault}: {path}:{line} '{old}' -> '{new}', run {run}")


if __name__ == "__main__":
    main()
