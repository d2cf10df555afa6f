#!/usr/bin/env python3
# Run as: openroad -python -exit scripts/check_floorplan.py --odb build/top/4_place.odb ...
import argparse
import os
import re
import sys

import odb

TILE = "nsq_tile"
BANK = "fakeregfile_128x64"
LOWEST_KEEPOUT_LAYER = "M8"
MAX_CHANNEL_UM = 12.0
TILE_UTILIZATION_PCT = 58.0
TILE_UTILIZATION_TOLERANCE_PCT = 1.0
TOP_CHAINS = 4
TILE_CHAINS = 8
TILE_TOP_LAYER = "M6"
TOP_TOP_LAYER = "M7"


def make_settings(path):
    values = {}
    for line in open(path):
        found = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            values[found.group(1)] = found.group(2)
    return values


def read_block(path):
    database = odb.dbDatabase.create()
    database = odb.read_db(database, path)
    if database is None or database.getChip() is None:
        raise SystemExit(f"FAIL cannot read {path}")
    return database, database.getChip().getBlock()


class Check:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, condition, label, detail=""):
        if condition:
            self.passed += 1
            print(f"ok    {label}")
        else:
            self.failed += 1
            print(f"FAIL  {label}{': ' + detail if detail else ''}")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def overlaps(box, region):
    return box.xMin() < region[2] and box.xMax() > region[0] and box.yMin() < region[3] and box.yMax() > region[1]


def layer_number(tech, name):
    return tech.findLayer(name).getRoutingLevel()


def wire_layers(wire):
    if not wire.isVia():
        return [wire.getTechLayer()]
    via = wire.getTechVia() or wire.getBlockVia()
    return [via.getBottomLayer(), via.getTopLayer()]


def shape_layers(shape):
    if shape.isVia():
        via = shape.getTechVia() or shape.getVia()
        return [via.getBottomLayer(), via.getTopLayer()]
    return [shape.getTechLayer()]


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
            yield shape.shape


# TILES
def check_tiles(check, block, die):
    tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == TILE]
    check.expect(len(tiles) == 8, "eight tiles", f"found {len(tiles)}")
    middle = (die.yMin() + die.yMax()) / 2
    rows = {}
    for tile in tiles:
        box = tile.getBBox()
        north = box.yMin() > middle
        wanted = "R0" if north else "MX"
        check.expect(tile.getOrient() == wanted, f"{tile.getName()} orientation {wanted}",
                     f"is {tile.getOrient()}")
        rows.setdefault(box.yMin(), []).append(box)
    check.expect(len(rows) == 2, "tiles in two rows", f"{len(rows)} distinct rows")
    for y, boxes in rows.items():
        boxes.sort(key=lambda box: box.xMin())
        for left, right in zip(boxes, boxes[1:]):
            gap = microns(block, right.xMin() - left.xMax())
            check.expect(0 < gap <= MAX_CHANNEL_UM, f"channel at x {microns(block, left.xMax()):.1f}, "
                         f"y {microns(block, y):.1f} is {gap:.2f} um", f"limit {MAX_CHANNEL_UM} um")
    return tiles


# BANKS
def check_banks(check, block):
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == BANK]
    check.expect(len(banks) == 12, "twelve SRAM banks", f"found {len(banks)}")
    for bank in banks:
        check.expect(bank.getOrient() in ("R0", "MY"), f"{bank.getName()} upright", f"is {bank.getOrient()}")
    # The pins sit on the macro's left edge, so a bank must be mirrored exactly when its nearest neighbouring bank
    # column lies to the east: the pins then face the channel between the two columns.
    for bank in banks:
        box = bank.getBBox()
        centre = (box.xMin() + box.xMax()) / 2
        others = [other.getBBox() for other in banks
                  if abs((other.getBBox().xMin() + other.getBBox().xMax()) / 2 - centre) > box.getDX()]
        if not others:
            check.expect(False, f"{bank.getName()} has a neighbouring column")
            continue
        nearest = min(others, key=lambda other: abs((other.xMin() + other.xMax()) / 2 - centre))
        wanted = "MY" if (nearest.xMin() + nearest.xMax()) / 2 > centre else "R0"
        check.expect(bank.getOrient() == wanted, f"{bank.getName()} pins face its channel ({wanted})",
                     f"is {bank.getOrient()}")


# KEEP-OUT
def check_keepout(check, block, die, tech):
    width = die.xMax() - die.xMin()
    height = die.yMax() - die.yMin()
    region = (die.xMax() - width / 4, die.yMin(), die.xMax(), die.yMin() + height / 3)
    blocked = [blockage for blockage in block.getBlockages()
               if not blockage.isSoft() and blockage.getBBox().xMin() <= region[0] and
               blockage.getBBox().yMax() >= region[3] and blockage.getBBox().xMax() >= region[2]]
    check.expect(bool(blocked), "placement blockage covers the keep-out")
    lowest = layer_number(tech, LOWEST_KEEPOUT_LAYER)
    covered = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.xMin() <= region[0] and box.yMax() >= region[3] and box.xMax() >= region[2]:
            covered.add(box.getTechLayer().getName())
    for level in range(1, lowest):
        name = tech.findRoutingLayer(level).getName()
        check.expect(name in covered, f"routing obstruction on {name} covers the keep-out")
    rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), region)]
    check.expect(not rows, "no row in the keep-out", f"{len(rows)} rows, first {rows[:1]}")
    cells = [inst.getName() for inst in block.getInsts() if inst.isPlaced() and overlaps(inst.getBBox(), region)]
    check.expect(not cells, "no instance in the keep-out", f"{len(cells)}, first {cells[:3]}")
    low_shapes = []
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layers = [layer for layer in wire_layers(wire) if layer.getRoutingLevel() < lowest]
                if layers and overlaps(wire, region):
                    low_shapes.append(f"{net.getName()} {layers[0].getName()}")
        for shape in signal_shapes(net):
            layers = [layer for layer in shape_layers(shape) if layer.getRoutingLevel() < lowest]
            if layers and overlaps(shape, region):
                low_shapes.append(f"{net.getName()} {layers[0].getName()}")
    check.expect(not low_shapes, f"no wiring below {LOWEST_KEEPOUT_LAYER} in the keep-out",
                 f"{len(low_shapes)} shapes, first {low_shapes[:3]}")
    return region


# PINS
def check_pins(check, block, die, keepout, tech):
    sides = {"west": [], "east": [], "north": [], "other": []}
    top_level = layer_number(tech, TOP_TOP_LAYER)
    high_pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = bterm.getBPins()
        if not pins or not pins[0].getBoxes():
            sides["other"].append(name)
            continue
        box = pins[0].getBBox()
        if any(shape.getTechLayer().getRoutingLevel() > top_level for shape in pins[0].getBoxes()):
            high_pins.append(name)
        if box.xMin() == die.xMin():
            side = "west"
        elif box.xMax() == die.xMax():
            side = "east"
        elif box.yMax() == die.yMax():
            side = "north"
        else:
            side = "other"
        wanted = "west" if name.startswith("in_") else "east" if name.startswith("out_") else \
            "north" if re.match(r"(cfg|clk|rst|scan)_", name) else None
        if wanted is None:
            check.expect(False, f"{name} belongs to a known interface")
        elif side != wanted:
            sides["other"].append(f"{name} on {side}, wanted {wanted}")
        elif wanted == "east" and box.yMin() < keepout[3]:
            sides["other"].append(f"{name} beside the keep-out")
        else:
            sides[wanted].append(name)
    check.expect(len(sides["west"]) == 513, "in_* on the west edge", f"{len(sides['west'])} of 513")
    check.expect(len(sides["east"]) == 257, "out_* on the east edge above the keep-out", f"{len(sides['east'])} of 257")
    check.expect(len(sides["north"]) == 216, "cfg_*, clk_*, rst_* and scan_* on the north edge",
                 f"{len(sides['north'])} of 216")
    check.expect(not sides["other"], "no pin elsewhere", "; ".join(sides["other"][:3]))
    check.expect(not high_pins, f"no pin above {TOP_TOP_LAYER}", ", ".join(high_pins[:3]))


# SCAN
def scan_successors(net, port):
    # The SI pins and the port that a net reaches through buffers and inverters.
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        if any(bterm.getName() == port for bterm in current.getBTerms()):
            found.append(None)
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                found.append(inst)
            elif inst.getMaster().getName().startswith(("BUF", "INV")):
                output = next(term for term in inst.getITerms() if term.isOutputSignal())
                if output.getNet() is not None:
                    pending.append(output.getNet())
    return found


def chain_length(block, chain):
    net = block.findBTerm(f"scan_in[{chain}]").getNet()
    length = 0
    while net is not None and length <= 100000:
        found = scan_successors(net, f"scan_out[{chain}]")
        if found == [None]:
            return length
        if len(found) != 1:
            return None
        net = found[0].findITerm("QN").getNet()
        length += 1
    return None


def check_scan(check, block, top_settings):
    scan_in = [bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in[")]
    scan_out = [bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_out[")]
    chains = TOP_CHAINS + 8 * TILE_CHAINS
    check.expect(len(scan_in) == chains and len(scan_out) == chains, f"{chains} scan ports each way",
                 f"{len(scan_in)} in, {len(scan_out)} out")
    clocks = top_settings.get("TOP_SCAN_CHAIN_CLOCKS", "").split()
    check.expect(len(clocks) == TOP_CHAINS, f"top flow stitches {TOP_CHAINS} chains",
                 f"TOP_SCAN_CHAIN_CLOCKS names {len(clocks)}")
    for chain in range(TOP_CHAINS):
        length = chain_length(block, chain)
        check.expect(bool(length), f"top chain {chain} runs from scan_in to scan_out"
                     f"{f' through {length} flops' if length else ''}")


# LAYERS
def check_tile_abstract(check, tile_master, tech, tile_limits):
    limit = layer_number(tech, TILE_TOP_LAYER)
    shapes = set()
    for mterm in tile_master.getMTerms():
        for mpin in mterm.getMPins():
            shapes.update(box.getTechLayer().getName() for box in mpin.getGeometry() if box.getTechLayer())
    shapes.update(box.getTechLayer().getName() for box in tile_master.getObstructions() if box.getTechLayer())
    high = sorted(name for name in shapes if tech.findLayer(name).getRoutingLevel() > limit)
    check.expect(not high, f"tile abstract stays within M1 to {TILE_TOP_LAYER}", ", ".join(high))
    top_layer = re.search(r'^\s*top_layer\s*=\s*"(\w+)"', open(tile_limits).read(), re.M)
    check.expect(top_layer and top_layer.group(1) == TILE_TOP_LAYER, f"tile limits route up to {TILE_TOP_LAYER}")
    chains = [mterm.getName() for mterm in tile_master.getMTerms() if mterm.getName().startswith("scan_in[")]
    check.expect(len(chains) == TILE_CHAINS, f"tile has {TILE_CHAINS} scan chains", f"{len(chains)} scan_in pins")


def check_top_layers(check, block, top_settings, tech):
    check.expect(top_settings.get("TOP_MAX_ROUTING_LAYER") == TOP_TOP_LAYER, f"top routes up to {TOP_TOP_LAYER}",
                 f"TOP_MAX_ROUTING_LAYER = {top_settings.get('TOP_MAX_ROUTING_LAYER')}")
    limit = layer_number(tech, TOP_TOP_LAYER)
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for shape in signal_shapes(net):
            for layer in shape_layers(shape):
                if layer.getRoutingLevel() > limit:
                    high.add(net.getName())
    check.expect(not high, f"no signal wire above {TOP_TOP_LAYER}", ", ".join(sorted(high)[:3]))


# TILE UTILIZATION
# The floorplan is sized for the routed tile, whose tree, hold buffers and repair add the growth that the tile's
# floorplan script names, so the floorplan's cells times that growth must sit at the target.
def check_tile_utilization(check, path, script):
    if path is None or not os.path.exists(path):
        check.expect(False, "tile utilization", f"no tile floorplan database at {path}")
        return
    found = re.search(r"^\s*set routed_growth ([0-9.]+)\s*$", open(script).read(), re.M)
    if not found:
        check.expect(False, "tile utilization", f"no routed growth in {script}")
        return
    growth = float(found.group(1))
    _, block = read_block(path)
    core = block.getCoreArea()
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"):
            continue
        if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        area += master.getWidth() * master.getHeight()
    percent = 100.0 * area * growth / (core.dx() * core.dy())
    check.expect(abs(percent - TILE_UTILIZATION_PCT) <= TILE_UTILIZATION_TOLERANCE_PCT,
                 f"tile utilization {percent:.1f}% planned for the routed tile ({growth} times the floorplan's cells)",
                 f"target {TILE_UTILIZATION_PCT}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--top-settings", required=True)
    parser.add_argument("--tile-limits", default="signoff/nsq_tile.limits.toml")
    parser.add_argument("--tile-floorplan")
    parser.add_argument("--tile-floorplan-script", default="flow/tile/floorplan.tcl")
    args = parser.parse_args()

    database, block = read_block(args.odb)
    tech = database.getTech()
    die = block.getDieArea()
    top_settings = make_settings(args.top_settings)

    check = Check()
    channel = float(top_settings.get("TOP_CHANNEL_UM", "nan"))
    check.expect(channel <= MAX_CHANNEL_UM, f"planned channel {channel} um", f"limit {MAX_CHANNEL_UM} um")
    tiles = check_tiles(check, block, die)
    check_banks(check, block)
    keepout = check_keepout(check, block, die, tech)
    check_pins(check, block, die, keepout, tech)
    check_scan(check, block, top_settings)
    check_top_layers(check, block, top_settings, tech)
    if tiles:
        check_tile_abstract(check, tiles[0].getMaster(), tech, args.tile_limits)
    check_tile_utilization(check, args.tile_floorplan, args.tile_floorplan_script)
    print(f"{check.passed} passed, {check.failed} failed")
    sys.exit(1 if check.failed else 0)


if __name__ == "__main__":
    main()
