#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from check_floorplan import read_lefs

# The specification's limit, per level.
HOLD_AREA_LIMIT = 0.10

# Cells that count toward neither figure: fill and decap cells and hardened blocks or macros.
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap)")

# Hold repair names its cells hold<N>. The shift-mode repair after the tree does the same.
HOLD_CELL = re.compile(r"^hold\d+$")
# A delay cell serves hold whatever its name, such as the grade's input cell of m_axis_tready.
DELAY_CELL = re.compile(r"^sg13g2_dlygate")


def read_components(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"FAIL hold_buffers: no COMPONENTS section in {path}")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise SystemExit(f"FAIL hold_buffers: {len(components)} components read, {section.group(1)} declared in {path}")
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    sizes = read_lefs(args.lef)
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    spare_count = 0
    for name, master in read_components(args.def_file):
        if master not in sizes:
            print(f"FAIL hold_buffers {args.level}: no LEF size for {master} ({name})")
            return 1
        width, height, kind = sizes[master]
        if kind != "CORE" or NOT_LOGIC.match(master):
            continue
        area = width * height
        # Spare cells are counted apart from the design's cells.
        if name.replace("\\", "").startswith("spare_"):
            spare_count += 1
            continue
        cell_area += area
        if HOLD_CELL.match(name.replace("\\", "")) or DELAY_CELL.match(master):
            hold_area += area
            hold_count += 1

    if cell_area <= 0.0:
        print(f"FAIL hold_buffers {args.level}: no standard cells in {args.def_file}")
        return 1
    share = hold_area / cell_area
    passed = share < HOLD_AREA_LIMIT
    print(f"{'PASS' if passed else 'FAIL'} hold_buffers {args.level}: {hold_count} cells, {hold_area:.0f} um2 of "
          f"{cell_area:.0f} um2 cell area, {100 * share:.2f}% (limit {100 * HOLD_AREA_LIMIT:.0f}%)"
          + (f", {spare_count} spare cells left out" if spare_count else ""))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
