#!/usr/bin/env python3
"""Hold a level's hand-off GDS and LEF to the die of its sign-off report."""

import json
import re
import sys

import klayout.db as db

TOLERANCE_UM = 0.001


def main():
    level, gds, lef, report_path = sys.argv[1:5]
    figures = json.load(open(report_path))["figures"]
    die = (figures["die_width_um"], figures["die_height_um"])
    failed = False

    layout = db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    box = layout.top_cells()[0].dbbox() if tops else db.DBox()
    size = (box.width(), box.height())
    good = tops == [level] and all(abs(a - b) <= TOLERANCE_UM for a, b in zip(size, die))
    failed |= not good
    print(f"{level} GDS: top cells {' '.join(tops)}, {size[0]:.3f} x {size[1]:.3f} um, "
          f"{layout.cells()} cells; die at sign-off {die[0]:.3f} x {die[1]:.3f} um: {'ok' if good else 'MISMATCH'}")

    text = open(lef).read()
    found = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if not found:
        print(f"{level} LEF: no macro")
        failed = True
    else:
        name, body = found.group(1), found.group(2)
        width, height = map(float, re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body).groups())
        pins = len(re.findall(r"^\s*PIN\s", body, re.M))
        good = name == level and abs(width - die[0]) <= TOLERANCE_UM and abs(height - die[1]) <= TOLERANCE_UM
        failed |= not good
        print(f"{level} LEF: macro {name}, {width:.3f} x {height:.3f} um, {pins} pins: {'ok' if good else 'MISMATCH'}")

    print(f"VERDICT handoff_layout {level} {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
