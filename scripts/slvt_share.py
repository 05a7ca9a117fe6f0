#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_models  # noqa: E402

LIMIT_PCT = 25.0
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
# fill, tap and decap cells carry no logic and are not counted
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def main():
    if len(sys.argv) != 2 or not os.path.isfile(sys.argv[1]):
        print("slvt share: FAIL, give an existing netlist")
        sys.exit(1)
    cells = [cell for cell, _, _ in liberty_models.read_netlist(sys.argv[1])]
    counted = [cell for cell in cells if STANDARD.search(cell) and not PHYSICAL.match(cell)]
    if not counted:
        print(f"slvt share: FAIL, no standard cells in {sys.argv[1]}")
        sys.exit(1)
    slvt = sum(cell.endswith("_ASAP7_75t_SL") for cell in counted)
    share = 100.0 * slvt / len(counted)
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"slvt share: {verdict}, {share:.1f}% (limit {LIMIT_PCT:.0f}%), {slvt} SLVT of {len(counted)} standard cells, "
          f"{len(cells) - len(counted)} memories, fill, tap and decap cells left out")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
