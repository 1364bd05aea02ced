#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys

import klayout.db as db


def lef_size(path, design):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(rf"^MACRO {re.escape(design)}\b(.*?)^END {re.escape(design)}\b", text, re.M | re.S)
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1)) if macro else None
    if not size:
        raise SystemExit(f"{path}: no SIZE for macro {design}")
    return float(size.group(1)), float(size.group(2))


def main():
    parser = argparse.ArgumentParser(description="Read a hand-off GDS and hold it to its LEF")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--instances", nargs="*", default=[], help="CELL=COUNT placed in the top cell")
    parser.add_argument("--empty", default="", help="pattern of cells that may be empty (views without GDS)")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    faults = []

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.design]:
        raise SystemExit(f"{args.gds}: top cells {tops}, expected {args.design}")
    top = layout.cell(args.design)

    width, height = lef_size(args.lef, args.design)
    box = top.dbbox()
    if (box.left, box.bottom) != (0, 0) or abs(box.right - width) > 1e-3 or abs(box.top - height) > 1e-3:
        faults.append(f"bounding box {box} differs from the LEF's {width} x {height}")

    placed = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        placed[name] = placed.get(name, 0) + instance.size()
    for expected in args.instances:
        name, count = expected.split("=")
        if placed.get(name, 0) != int(count):
            faults.append(f"{placed.get(name, 0)} instances of {name}, expected {count}")

    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.is_empty() and not (args.empty and fnmatch.fnmatch(cell.name, args.empty)))
    if empty:
        faults.append(f"empty cells {' '.join(empty[:5])}")

    for fault in faults:
        print(f"{args.gds}: {fault}")
    if faults:
        return 1
    blocks = ", ".join(f"{count} {name}" for name, count in sorted(placed.items())
                       if any(expected.startswith(name + "=") for expected in args.instances))
    print(f"HANDOFF {args.design} GDS: top cell {args.design}, {box.width():.3f} x {box.height():.3f} um"
          + (f", {blocks}" if blocks else "") + f", {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
