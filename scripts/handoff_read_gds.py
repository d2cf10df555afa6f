# Run as: $PYTHON_EXE scripts/handoff_read_gds.py --gds VIEW.gds --top NAME --def FINAL.def [--allow-empty CELL ...]
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--allow-empty", nargs="*", default=[])
    args = parser.parse_args()
    failed = 0

    def expect(condition, label, detail=""):
        nonlocal failed
        if not condition:
            failed += 1
        print(f"{'ok  ' if condition else 'FAIL'}  {label}{': ' + detail if detail and not condition else ''}")

    # DIE
    # From the head of the database's DEF, in its own units.
    units = area = None
    with open(args.def_path) as text:
        for line in text:
            units = units or re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            area = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if area:
                break
    if not units or not area:
        sys.exit(f"FAIL  no UNITS or DIEAREA in {args.def_path}")
    die = [int(value) / int(units.group(1)) for value in area.groups()]

    # LAYOUT
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    expect(tops == [args.top], f"one top cell, {args.top}", f"top cells {tops}")
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"read-back of {args.gds} FAIL")
    box = top.dbbox()
    found = [box.left, box.bottom, box.right, box.top]
    expect(all(abs(a - b) < 1e-6 for a, b in zip(found, die)),
           f"bounding box ({found[0]:g} {found[1]:g}) to ({found[2]:g} {found[3]:g}) um, equal to the die",
           f"die ({die[0]:g} {die[1]:g}) to ({die[2]:g} {die[3]:g})")

    # CELLS
    # Fill is in the layout, and only cells without a layout of their own (the SRAM model) may be empty.
    names = {cell.name for cell in layout.each_cell()}
    fill = sorted(name for name in names if name.startswith("FILLER"))
    expect(bool(fill), f"fill cells {' '.join(fill)}", "none")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in args.allow_empty)
    spared = f" but {' '.join(args.allow_empty)}" if args.allow_empty else ""
    expect(not empty, f"{len(names)} cells, none empty{spared}", f"empty {empty[:8]}")

    print(f"read-back of {args.gds} {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
