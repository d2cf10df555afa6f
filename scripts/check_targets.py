#!/usr/bin/env python3
# Run as: openroad -python -exit scripts/check_targets.py CHECK --top-db TOP.odb --tile-db TILE.odb
import argparse
import sys

import odb

TILE = "nsq_tile"
TILE_COUNT = 8
TILE_UTILIZATION_PCT = 58.0
TILE_UTILIZATION_TOLERANCE_PCT = 1.0
MAX_CHANNEL_UM = 12.0
LOWEST_KEEPOUT_LAYER = "M8"
MAX_SLVT_PCT = 35.0
MIN_GATED_PCT = 90.0
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
FLOP = ("DFF", "SDF", "ASYNC_DFF")
GATE = "ICG"
PASS_THROUGH = ("BUF", "INV", "CKINV", "HB")


def read_block(path):
    database = odb.read_db(odb.dbDatabase.create(), path)
    if database is None or database.getChip() is None or database.getChip().getBlock() is None:
        raise SystemExit(f"FAIL  cannot read {path}")
    print(f"read {path}")
    return database, database.getChip().getBlock()


class Check:
    def __init__(self, name):
        self.name = name
        self.failed = 0

    def expect(self, condition, label, detail=""):
        if not condition:
            self.failed += 1
        print(f"{'ok  ' if condition else 'FAIL'}  {label}{': ' + detail if detail and not condition else ''}")

    def finish(self):
        print(f"{self.name} {'FAIL' if self.failed else 'PASS'}")
        sys.exit(1 if self.failed else 0)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def square_microns(block, value):
    return value / block.getDbUnitsPerMicron() ** 2


def overlaps(box, region):
    return box.xMin() < region[2] and box.xMax() > region[0] and box.yMin() < region[3] and box.yMax() > region[1]


# Standard cells with a function: logic, flops, clock gates, tree and repair buffers, ties. Taps, end caps, fillers
# and decaps are physical only, and SRAMs and tiles are macros.
def function_cells(block):
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.isCore():
            continue
        if master.getName().startswith(PHYSICAL_ONLY) or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        cells.append(inst)
    return cells


def tile_instances(block):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() == TILE]


# UTILIZATION
def check_utilization(args):
    check = Check("utilization")
    _, block = read_block(args.tile_db)
    core = block.getCoreArea()
    core_area = square_microns(block, core.dx() * core.dy())
    cells = function_cells(block)
    cell_area = square_microns(block, sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                                          for inst in cells))
    taps = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("TAPCELL")]
    tap_area = square_microns(block, sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                                         for inst in taps))
    percent = 100.0 * cell_area / core_area
    print(f"tile core {core_area:.1f} um2, {len(cells)} cells of {cell_area:.1f} um2, "
          f"{len(taps)} taps of {tap_area:.1f} um2 (with taps {100.0 * (cell_area + tap_area) / core_area:.1f}%)")

    # Tree and hold repair cells, by the instance names that the tools give them
    for label, prefixes in (("clock tree", ("clkbuf", "clkload")), ("hold buffers", ("hold",))):
        added = [inst for inst in cells if inst.getName().split("/")[-1].startswith(prefixes)]
        area = square_microns(block, sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                                         for inst in added))
        print(f"{label}: {len(added)} cells of {area:.1f} um2, {100.0 * area / core_area:.1f}% of the core")
    check.expect(abs(percent - TILE_UTILIZATION_PCT) <= TILE_UTILIZATION_TOLERANCE_PCT,
                 f"tile utilization {percent:.1f}%",
                 f"target {TILE_UTILIZATION_PCT:.0f} +- {TILE_UTILIZATION_TOLERANCE_PCT:.0f}%")
    check.finish()


# CHANNELS
def check_channels(args):
    check = Check("channels")
    _, block = read_block(args.top_db)
    tiles = tile_instances(block)
    check.expect(len(tiles) == TILE_COUNT, f"{TILE_COUNT} tiles", f"found {len(tiles)}")
    rows = {}
    for tile in tiles:
        rows.setdefault(tile.getBBox().yMin(), []).append(tile)
    check.expect(len(rows) == 2, "tiles in two rows", f"{len(rows)} rows")
    widest = 0.0
    for y in sorted(rows):
        row = sorted(rows[y], key=lambda inst: inst.getBBox().xMin())
        for left, right in zip(row, row[1:]):
            gap = microns(block, right.getBBox().xMin() - left.getBBox().xMax())
            widest = max(widest, gap)
            channel = (left.getBBox().xMax(), max(left.getBBox().yMin(), right.getBBox().yMin()),
                       right.getBBox().xMin(), min(left.getBBox().yMax(), right.getBBox().yMax()))
            inside = sum(1 for inst in function_cells(block) if inst.isPlaced() and overlaps(inst.getBBox(), channel))
            check.expect(0 < gap <= MAX_CHANNEL_UM,
                         f"channel {left.getName().replace(chr(92), '')} to {right.getName().replace(chr(92), '')} {gap:.2f} um ({inside} cells in it)",
                         f"limit {MAX_CHANNEL_UM:.0f} um")
    print(f"widest channel {widest:.2f} um")
    check.finish()


# KEEP-OUT
def layers_of(shape, layer=None):
    if shape.isVia():
        via = shape.getTechVia() or (shape.getBlockVia() if hasattr(shape, "getBlockVia") else shape.getVia())
        if via is not None:
            return [via.getBottomLayer(), via.getTopLayer()]
        # A routed wire's via that the shape does not name: its layers are the ones around the path's layer.
        if layer is None:
            raise RuntimeError("a via shape without a via or a layer")
        if layer.getType() == "CUT":
            return [layer.getLowerLayer(), layer.getUpperLayer()]
        return [layer]
    # A routed wire's segment carries its layer in the path, not in the shape.
    found = shape.getTechLayer() or layer
    if found is None:
        raise RuntimeError("a wire shape without a layer")
    return [found]


def signal_shapes(net):
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            yield shape.shape, shape.layer


def check_keepout(args):
    check = Check("keepout")
    database, block = read_block(args.top_db)
    die = block.getDieArea()
    region = (die.xMax() - die.dx() / 4, die.yMin(), die.xMax(), die.yMin() + die.dy() / 3)
    print(f"keep-out x {microns(block, region[0]):.2f} to {microns(block, region[2]):.2f} um, "
          f"y {microns(block, region[1]):.2f} to {microns(block, region[3]):.2f} um")
    lowest = database.getTech().findLayer(LOWEST_KEEPOUT_LAYER).getRoutingLevel()

    cells = [inst.getName() for inst in block.getInsts() if inst.isPlaced() and overlaps(inst.getBBox(), region)]
    check.expect(not cells, f"cells in the keep-out: {len(cells)}", f"first {cells[:3]}")

    # Every shape below the lowest allowed layer, by kind of net. A via counts by its lower layer.
    found = {"signal": [], "clock": [], "supply": [], "via": [], "fill": []}
    for net in block.getNets():
        kind = {"POWER": "supply", "GROUND": "supply", "CLOCK": "clock"}.get(net.getSigType(), "signal")
        shapes = [(wire, None) for swire in net.getSWires() for wire in swire.getWires()] + list(signal_shapes(net))
        for shape, path_layer in shapes:
            low = [layer for layer in layers_of(shape, path_layer) if layer.getRoutingLevel() < lowest]
            if low and overlaps(shape, region):
                found["via" if shape.isVia() else kind].append(f"{net.getName()} {low[0].getName()}")
    for fill in block.getFills():
        rect = fill.getRect()
        if fill.getTechLayer().getRoutingLevel() < lowest and overlaps(rect, region):
            found["fill"].append(fill.getTechLayer().getName())
    for kind, shapes in found.items():
        label = "vias" if kind == "via" else "metal fill shapes" if kind == "fill" else f"{kind} wires"
        check.expect(not shapes, f"{label} below {LOWEST_KEEPOUT_LAYER} in the keep-out: {len(shapes)}",
                     f"first {shapes[:3]}")
    check.finish()


# SLVT SHARE
def slvt_count(cells):
    return sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))


def check_slvt(args):
    check = Check("slvt")
    _, top = read_block(args.top_db)
    _, tile = read_block(args.tile_db)
    copies = len(tile_instances(top))
    check.expect(copies == TILE_COUNT, f"{TILE_COUNT} tiles in the top", f"found {copies}")
    top_cells = function_cells(top)
    tile_cells = function_cells(tile)
    levels = [("tile", slvt_count(tile_cells), len(tile_cells)),
              ("top", slvt_count(top_cells), len(top_cells)),
              (f"design (top and {copies} tiles)", slvt_count(top_cells) + copies * slvt_count(tile_cells),
               len(top_cells) + copies * len(tile_cells))]
    for name, slvt, total in levels:
        percent = 100.0 * slvt / total if total else 100.0
        check.expect(total and percent <= MAX_SLVT_PCT, f"{name} SLVT {slvt} of {total} cells, {percent:.1f}%",
                     f"limit {MAX_SLVT_PCT:.0f}%")
    check.finish()


# GATED FLOPS
def clock_source(iterm):
    # Follows a clock pin back through buffers and inverters to a clock gate, a port or some other driver.
    net = iterm.getNet()
    for _ in range(100):
        if net is None:
            return "unconnected"
        if net.getBTerms():
            return "port"
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            return f"{len(drivers)} drivers"
        master = drivers[0].getInst().getMaster().getName()
        if master.startswith(GATE):
            return "gate"
        if not master.startswith(PASS_THROUGH):
            return master
        inputs = [term for term in drivers[0].getInst().getITerms() if term.isInputSignal()]
        net = inputs[0].getNet()
    return "loop"


def flop_sources(block, level):
    sources = {}
    ungated = {}
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith(FLOP):
            source = clock_source(inst.findITerm("CLK"))
            sources[source] = sources.get(source, 0) + 1
            if source != "gate":
                group = inst.getName().replace("\\", "").split("/")[0].split(".")[0]
                ungated[group] = ungated.get(group, 0) + 1
    print(f"{level} flops by clock source: {sources}")
    print(f"{level} flops not behind a gate, by group: {dict(sorted(ungated.items(), key=lambda item: -item[1]))}")
    return sources


def check_gating(args):
    check = Check("gating")
    _, top = read_block(args.top_db)
    _, tile = read_block(args.tile_db)
    tiles = tile_instances(top)
    check.expect(len(tiles) == TILE_COUNT, f"{TILE_COUNT} tiles in the top", f"found {len(tiles)}")
    top_sources = flop_sources(top, "top")
    tile_sources = flop_sources(tile, "tile")

    # A tile flop on the tile's clock port is still gated when the top gates that tile's clock pin.
    design_gated = top_sources.get("gate", 0)
    design_total = sum(top_sources.values())
    for inst in tiles:
        source = clock_source(inst.findITerm("clk_core"))
        gated = tile_sources.get("gate", 0) + (tile_sources.get("port", 0) if source == "gate" else 0)
        design_gated += gated
        design_total += sum(tile_sources.values())
    levels = [("tile", tile_sources.get("gate", 0), sum(tile_sources.values())),
              ("top", top_sources.get("gate", 0), sum(top_sources.values())),
              (f"design (top and {len(tiles)} tiles)", design_gated, design_total)]
    for name, gated, total in levels:
        percent = 100.0 * gated / total if total else 0.0
        check.expect(percent >= MIN_GATED_PCT, f"{name} flops behind clock gates {gated} of {total}, {percent:.1f}%",
                     f"limit {MIN_GATED_PCT:.0f}%")
    check.finish()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["utilization", "channels", "keepout", "slvt", "gating"])
    parser.add_argument("--top-db")
    parser.add_argument("--tile-db")
    args = parser.parse_args()
    needs = {"utilization": ["tile_db"], "channels": ["top_db"], "keepout": ["top_db"],
             "slvt": ["top_db", "tile_db"], "gating": ["top_db", "tile_db"]}
    for name in needs[args.check]:
        if getattr(args, name) is None:
            raise SystemExit(f"FAIL  {args.check} needs --{name.replace('_', '-')}")
    globals()[f"check_{args.check}"](args)


if __name__ == "__main__":
    main()
