#!/usr/bin/env python3
# Run as: openroad -python -no_splash -exit -threads 1 scripts/cell_table.py --out FILE (paths below, or as options)
import argparse
import re
import sys
import textwrap

import odb

ENGINE = r"slot_feed\[\d\]\.rail_engine\[\d\]\.engine"

# UNITS
# Each unit is a module path pattern, matched in order on the dotted path of the module that holds a cell. The
# synthesized netlist keeps every RTL module, and the final database keeps the same path in the instance name.
TILE_UNITS = [
    ("Engine loops (first tap)", rf"{ENGINE}\.loop"),
    ("Engine history taps", rf"{ENGINE}\.history\[\d+\]\.stage"),
    ("Dither", rf"{ENGINE}\.dither_source"),
    ("Engine sample and level registers", ENGINE),
    ("Tile feed", r"slot_feed\[\d\]\.feed"),
    ("Tile code", r"code_bus"),
    ("Tile reset, index and root gates", r"(([xy]_)?root_gate)?"),
]

TOP_UNITS = [
    ("Input stage (u_in_stage)", r"u_in_stage"),
    ("Sequencer (u_sequencer)", r"u_sequencer"),
    ("Tile feed (u_feed)", r"u_feed"),
    ("Collect (u_collect)", r"u_collect"),
    ("Output stage (u_out_stage)", r"u_out_stage"),
    ("Register file (u_regs)", r"u_regs"),
    ("SRAM wrappers, logic", r"u_(input|output)_bank\[\d+\]"),
    ("Top module, own cells", r""),
]

# CELLS ADDED BY THE TOOLS
# Placement and the tree stage name their cells, and the names are matched on their last part. Tree cells match
# on the whole name too, since a gate's tree takes the gate's net name, slashes included.
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|delaybuf|clock_(branch|leaf|tile|split)|clk_[a-z]+_port_buffer|clone_\d+_)")
HOLD = re.compile(r"^hold\d+$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
REPAIR = re.compile(r"^(place|wire|load_slew|rebuffer|split|max_length|max_cap|clone|fanout)\d+$")
TIE = re.compile(r"^TIE(HI|LO)")
ADDED = [
    ("Clock tree (buffers, loads, cloned gates)", "tree"),
    ("Hold buffers", "hold"),
    ("Port buffers", "port"),
    ("Repair buffers (slew, capacitance, setup)", "repair"),
]
TIE_LABEL = "Tie cells"
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def unit_of(units, path, where):
    for label, pattern in units:
        if re.fullmatch(rf"{pattern}(\..*)?", path):
            return label
    fail(f"{where}: module path '{path}' is in no unit")


# SYNTHESIZED NETLIST
# stat gives every module's own cells by type with their area. The netlist is read as well, and every module must
# hold the same cells there, so that the table cannot come from a stat file of another run.
def read_stat(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    modules = {}
    for block in re.split(r"^=== ", text, flags=re.M)[1:]:
        name = block.split(" ===", 1)[0].strip()
        if name == "design hierarchy":
            continue
        cells = {}
        in_cells = False
        for line in block.splitlines():
            fields = line.split()
            if len(fields) == 3 and fields[2] == "cells":
                in_cells = True
                continue
            if in_cells and len(fields) >= 2 and fields[-1] == "submodules":
                break
            if in_cells and len(fields) == 3:
                cells[fields[2]] = (int(fields[0]), None if fields[1] == "-" else float(fields[1]))
            elif in_cells and fields and not fields[0].isdigit():
                break
        chip = re.search(r"Chip area for (top )?module '\\?[^']*': ([0-9.]+)", block)
        modules[name] = (cells, float(chip.group(2)) if chip else None)
    if top not in modules:
        fail(f"{path}: no module {top}")
    return modules


def read_netlist(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    modules = {}
    current = None
    for line in lines:
        if line.startswith("module "):
            current = re.match(r"module +(\\\S+|[^\s(]+)", line).group(1).lstrip("\\")
            modules[current] = {}
        elif line.startswith("endmodule"):
            current = None
        elif current is not None:
            found = re.match(r"^  (\S+) +\S+ +\($", line)
            if found and found.group(1) not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                cell = found.group(1).lstrip("\\")
                modules[current][cell] = modules[current].get(cell, 0) + 1
    return modules


# Areas come from the cell views, because stat rounds the area of a large group to three digits. The module's
# own area in stat, which has six decimals, must then agree with them.
def synthesized_counts(stat_path, netlist_path, top, units, cell_areas):
    stat = read_stat(stat_path, top)
    netlist = read_netlist(netlist_path)
    rows = {}
    macros = {}
    for module, (cells, chip_area) in stat.items():
        listed = {cell: count for cell, count in netlist.get(module, {}).items() if STANDARD_CELL.search(cell)}
        counted = {cell: count for cell, (count, _) in cells.items() if STANDARD_CELL.search(cell)}
        if module not in netlist or listed != counted:
            fail(f"{netlist_path}: module {module} does not hold the cells of {stat_path}")
        path = module.split("$", 1)[1].split(".", 1)[1] if "$" in module else ""
        label = unit_of(units, path, stat_path)
        module_area = 0.0
        for cell, (count, area) in cells.items():
            if not STANDARD_CELL.search(cell):
                if area is not None:
                    total = macros.setdefault(cell, [0, 0.0])
                    total[0] += count
                    total[1] += area
                    module_area += area
                continue
            if cell not in cell_areas:
                fail(f"{stat_path}: no view of {cell}")
            key = TIE_LABEL if TIE.match(cell) else label
            total = rows.setdefault(key, [0, 0, 0.0])
            total[0] += count
            total[1] += count if FLOP.match(cell) else 0
            total[2] += count * cell_areas[cell]
            module_area += count * cell_areas[cell]
        if chip_area is None or abs(module_area - chip_area) > 0.01:
            fail(f"{stat_path}: module {module} has {module_area:.3f} um2 from the cell views, {chip_area} in stat")
    for module, cells in netlist.items():
        if module not in stat and any(STANDARD_CELL.search(cell) for cell in cells):
            fail(f"{stat_path}: no stat of module {module} of {netlist_path}")
    return rows, macros


# FINAL DATABASE
def read_block(path):
    try:
        open(path, "rb").close()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    database = odb.read_db(odb.dbDatabase.create(), path)
    if database is None or database.getChip() is None or database.getChip().getBlock() is None:
        fail(f"cannot read {path}")
    return database, database.getChip().getBlock()


def cell_areas(database):
    areas = {}
    for library in database.getLibs():
        scale = library.getDbUnitsPerMicron() ** 2
        for master in library.getMasters():
            areas[master.getName()] = master.getWidth() * master.getHeight() / scale
    return areas


def final_counts(block, units, db_path):
    scale = block.getDbUnitsPerMicron() ** 2
    rows = {}
    macros = {}
    physical = [0, 0.0]
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / scale
        if master.isBlock():
            total = macros.setdefault(master.getName(), [0, 0.0])
            total[0] += 1
            total[1] += area
            continue
        if master.getName().startswith(PHYSICAL_ONLY) or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            physical[0] += 1
            physical[1] += area
            continue
        name = inst.getName().replace("\\", "")
        leaf = name.rsplit("/", 1)[-1]
        if CLOCK_TREE.match(name) or CLOCK_TREE.match(leaf):
            key = "tree"
        elif HOLD.match(leaf):
            key = "hold"
        elif PORT_BUFFER.match(leaf):
            key = "port"
        elif REPAIR.match(leaf):
            key = "repair"
        elif TIE.match(master.getName()):
            key = TIE_LABEL
        else:
            path = name.rsplit("/", 1)[0].replace("/", ".") if "/" in name else ""
            key = unit_of(units, path, db_path)
        total = rows.setdefault(key, [0, 0, 0.0])
        total[0] += 1
        total[1] += 1 if FLOP.match(master.getName()) else 0
        total[2] += area
    return rows, macros, physical


# TABLE
def number(value):
    return f"{value:,}"


def square_microns(value):
    return f"{value:,.1f}"


def level_table(title, units, synthesized, final, macros):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "   :widths: 40 12 12 12 12 12", "",
             "   * - Unit", "     - Synthesized cells", "     - Flops", "     - Area (um2)",
             "     - Final cells", "     - Area (um2)"]
    sums = [0, 0, 0.0, 0, 0.0]

    def row(label, synth, placed):
        synthesized_cells = [number(synth[0]), number(synth[1]), square_microns(synth[2])] if synth else ["", "", ""]
        lines.append(f"   * - {label}")
        lines.extend(f"     - {text}".rstrip() for text in synthesized_cells + [number(placed[0]), square_microns(placed[2])])
        if synth:
            sums[0] += synth[0]
            sums[1] += synth[1]
            sums[2] += synth[2]
        sums[3] += placed[0]
        sums[4] += placed[2]

    for label, _ in units:
        if label not in synthesized or label not in final:
            fail(f"{title}: unit '{label}' matches no cell")
        row(label, synthesized[label], final[label])
    row(TIE_LABEL, synthesized.get(TIE_LABEL), final.get(TIE_LABEL, [0, 0, 0.0]))
    for label, key in ADDED:
        row(label, None, final.get(key, [0, 0, 0.0]))
    lines.extend(["   * - Standard cells", f"     - {number(sums[0])}", f"     - {number(sums[1])}",
                  f"     - {square_microns(sums[2])}", f"     - {number(sums[3])}", f"     - {square_microns(sums[4])}"])
    for name, (count, area) in sorted(macros.items()):
        lines.extend([f"   * - Macros: {count} x ``{name}``", "     -", "     -", "     -", f"     - {number(count)}",
                      f"     - {square_microns(area)}"])
    return lines, sums


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-stat", default="build/synth/nsq_tile/stat.txt")
    parser.add_argument("--tile-netlist", default="build/synth/nsq_tile.v")
    parser.add_argument("--tile-db", default="build/tile/6_final.odb")
    parser.add_argument("--top-stat", default="build/top/reports/synth/stat.txt")
    parser.add_argument("--top-netlist", default="build/top/1_synth.v")
    parser.add_argument("--top-db", default="build/top/6_final.odb")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tile_database, tile_block = read_block(args.tile_db)
    tile_synth, _ = synthesized_counts(args.tile_stat, args.tile_netlist, "nsq_tile", TILE_UNITS,
                                       cell_areas(tile_database))
    tile_final, tile_macros, tile_physical = final_counts(tile_block, TILE_UNITS, args.tile_db)
    if tile_macros:
        fail(f"{args.tile_db}: the tile holds macros {sorted(tile_macros)}")
    top_database, top_block = read_block(args.top_db)
    top_synth, top_synth_macros = synthesized_counts(args.top_stat, args.top_netlist, "nsq_top", TOP_UNITS,
                                                     cell_areas(top_database))
    top_final, top_macros, top_physical = final_counts(top_block, TOP_UNITS, args.top_db)
    if "nsq_tile" not in top_macros:
        fail(f"{args.top_db}: no nsq_tile instance")
    for name, (count, _) in top_synth_macros.items():
        if top_macros.get(name, [0])[0] != count:
            fail(f"{args.top_db}: {top_macros.get(name, [0])[0]} of {name} against {count} synthesized")

    tile_lines, tile_sums = level_table("Cells of ``nsq_tile``", TILE_UNITS, tile_synth, tile_final, {})
    top_lines, top_sums = level_table("Cells of ``nsq_top`` without the tiles", TOP_UNITS, top_synth, top_final,
                                      top_macros)
    tiles = top_macros["nsq_tile"][0]
    sources = (f"Written by make cell-table (scripts/cell_table.py) from {args.tile_stat}, {args.tile_netlist}, "
               f"{args.tile_db}, {args.top_stat}, {args.top_netlist} and {args.top_db}.")
    lines = textwrap.wrap(sources, 110, initial_indent=".. ", subsequent_indent="   ") + [""]
    lines += tile_lines + [""] + top_lines + [""]
    lines += textwrap.wrap(f"Physical-only cells, not counted above: tile {number(tile_physical[0])} "
                           f"({square_microns(tile_physical[1])} um2), top {number(top_physical[0])} "
                           f"({square_microns(top_physical[1])} um2). Whole design with {tiles} tiles: "
                           f"{number(tile_sums[0] * tiles + top_sums[0])} synthesized and "
                           f"{number(tile_sums[3] * tiles + top_sums[3])} final standard cells.", 110)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"cell table written to {args.out}")


main()
