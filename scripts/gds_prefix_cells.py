#!/usr/bin/env python3
"""Writes a hardened block's GDS for merging into a level above: every cell of the block's own, such as the via
cells that the DEF-to-GDS stream names after the via (VIA_VIA56_3_2_66_58), gets the block's name as a prefix, and
the top cell and the kit's standard cells keep theirs. A level above streams its own DEF to cells of the same
names, and a merge then joins each pair into one cell: in int-3 the top's VIA_VIA56_3_2_66_58 was 0.064 um taller
than the tile's, so the tile inside the top's GDS was no longer drawn as its own GDS, and its M6 bent at four
vias. Usage: gds_prefix_cells.py IN.gds OUT.gds TOP. Fails if the top cell is missing, if a new name
is taken already or if no cell was renamed."""
import re
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        sys.exit(2)
    source, target, top = sys.argv[1:4]
    kit = re.compile(r"_ASAP7_75t_(L|SL|R)$")
    layout = db.Layout()
    layout.read(source)
    if layout.cell(top) is None:
        print(f"FAIL  {source} has no cell {top}")
        sys.exit(1)
    names = {cell.name for cell in layout.each_cell()}
    renamed = 0
    for cell in list(layout.each_cell()):
        if cell.name == top or kit.search(cell.name):
            continue
        new = f"{top}_{cell.name}"
        if new in names:
            print(f"FAIL  {new} is a cell of {source} already")
            sys.exit(1)
        cell.name = new
        renamed += 1
    if not renamed:
        print(f"FAIL  no cell of {source} besides {top} and the kit's cells")
        sys.exit(1)
    layout.write(target)
    print(f"{target}: {renamed} cells of {top} renamed with the prefix {top}_")


if __name__ == "__main__":
    main()
