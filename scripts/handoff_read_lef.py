# Run as: openroad -python -no_splash -exit scripts/handoff_read_lef.py --lef VIEW.lef --tech-lef TECH.lef --db FINAL.odb ...
import argparse
import fnmatch
import sys

import odb

SIDES = ("west", "east", "south", "north")


class Check:
    def __init__(self, name):
        self.name = name
        self.failed = 0

    def expect(self, condition, label, detail=""):
        if not condition:
            self.failed += 1
        print(f"{'ok  ' if condition else 'FAIL'}  {label}{': ' + detail if detail and not condition else ''}")

    def finish(self):
        print(f"read-back of {self.name} {'FAIL' if self.failed else 'PASS'}")
        sys.exit(1 if self.failed else 0)


def box_tuple(box):
    return (box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())


def covered(target, boxes):
    # The target box lies inside the union of the boxes: every cell of the grid that their edges cut is inside one.
    x0, y0, x1, y1 = target
    parts = [(max(b[0], x0), max(b[1], y0), min(b[2], x1), min(b[3], y1)) for b in boxes]
    parts = [p for p in parts if p[0] < p[2] and p[1] < p[3]]
    xs = sorted({x0, x1} | {p[0] for p in parts} | {p[2] for p in parts})
    ys = sorted({y0, y1} | {p[1] for p in parts} | {p[3] for p in parts})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if not any(p[0] <= left and right <= p[2] and p[1] <= bottom and top <= p[3] for p in parts):
                return False
    return True


def side_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    touching = [name for name, edge in zip(SIDES, (x0 == 0, x1 == width, y0 == 0, y1 == height)) if edge]
    return touching[0] if len(touching) == 1 else "inside" if not touching else "corner"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--pins", nargs="+", required=True, help="PATTERN:SIDE:LAYER, first match wins")
    parser.add_argument("--supply-layers", nargs="+", required=True)
    parser.add_argument("--obstruction-layers", nargs="+", required=True)
    parser.add_argument("--keepout-layers", nargs="*", default=[])
    args = parser.parse_args()
    check = Check(args.lef)

    # VIEW
    # The abstract is read with the technology alone, apart from the database.
    view = odb.dbDatabase.create()
    odb.read_lef(view, args.tech_lef)
    library = odb.read_lef(view, args.lef)
    masters = library.getMasters() if library else []
    check.expect(len(masters) == 1, f"{args.lef} read, one macro", f"found {len(masters)}")
    if len(masters) != 1:
        check.finish()
    master = masters[0]

    database = odb.read_db(odb.dbDatabase.create(), args.db)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    check.expect(master.getName() == block.getName(), f"macro {master.getName()}", f"database holds {block.getName()}")
    check.expect(master.getType() == "BLOCK", "class BLOCK", f"class {master.getType()}")
    check.expect((die.xMin(), die.yMin()) == (0, 0) and (master.getWidth(), master.getHeight()) == (die.xMax(), die.yMax()),
                 f"size {master.getWidth() / 1000} by {master.getHeight() / 1000} um, equal to the die",
                 f"die {die.xMax() / 1000} by {die.yMax() / 1000} um")
    width, height = master.getWidth(), master.getHeight()

    # PINS
    # Signal pins against the netlist's ports, each on its designed side and layer and equal to the database's pin.
    ports = dict(line.split() for line in open(args.ports) if line.strip())
    signal = {}
    supply = {}
    for term in master.getMTerms():
        shapes = [box_tuple(box) for pin in term.getMPins() for box in pin.getGeometry()]
        if term.getSigType() in ("POWER", "GROUND"):
            supply[term.getName()] = shapes
        else:
            signal[term.getName()] = (term.getIoType().lower(), shapes)
    missing = sorted(set(ports) - set(signal))
    extra = sorted(set(signal) - set(ports))
    turned = sorted(name for name in set(ports) & set(signal) if ports[name] != signal[name][0])
    check.expect(not missing and not extra and not turned, f"{len(signal)} signal pins, equal to the netlist's ports",
                 f"missing {missing[:8]}, extra {extra[:8]}, direction differs {turned[:8]}")

    rules = [rule.split(":") for rule in args.pins]
    placed = {}
    misplaced = []
    moved = []
    for name, (_, shapes) in sorted(signal.items()):
        side, layer = next((rule[1], rule[2]) for rule in rules if fnmatch.fnmatchcase(name, rule[0]))
        found = {(shape[0], side_of(shape, width, height)) for shape in shapes}
        if found != {(layer, side)}:
            misplaced.append(f"{name} {sorted(found)}")
        placed[(side, layer)] = placed.get((side, layer), 0) + 1
        bterm = block.findBTerm(name)
        designed = sorted(box_tuple(box) for pin in bterm.getBPins() for box in pin.getBoxes()) if bterm else []
        if sorted(shapes) != designed:
            moved.append(name)
    check.expect(not misplaced, "pins on their sides and layers: " +
                 ", ".join(f"{count} {side} on {layer}" for (side, layer), count in sorted(placed.items())),
                 "; ".join(misplaced[:8]))
    check.expect(not moved, "pin shapes equal to the database's", f"{len(moved)} differ: {moved[:8]}")

    for name in ("VDD", "VSS"):
        layers = sorted({shape[0] for shape in supply.get(name, [])})
        check.expect(layers == sorted(args.supply_layers), f"supply pin {name} on {' '.join(layers)}",
                     f"expected {' '.join(args.supply_layers)}")

    # OBSTRUCTIONS
    routing = {layer.getName() for layer in view.getTech().getLayers() if layer.getType() == "ROUTING"}
    obstructions = {}
    for box in master.getObstructions():
        obstructions.setdefault(box.getTechLayer().getName(), []).append(box_tuple(box)[1:])
    blocked = sorted(set(obstructions) & routing, key=lambda name: int(name[1:]))
    check.expect(blocked == args.obstruction_layers, f"obstructions on {' '.join(blocked)}",
                 f"expected {' '.join(args.obstruction_layers)}")

    # The database's own blockages (the PLL keep-out) lie inside the abstract's obstructions.
    for layer in args.keepout_layers:
        boxes = [box_tuple(obstruction.getBBox())[1:] for obstruction in block.getObstructions()
                 if obstruction.getBBox().getTechLayer().getName() == layer]
        inside = bool(boxes) and all(covered(box, obstructions.get(layer, [])) for box in boxes)
        where = ", ".join(f"({box[0] / 1000} {box[1] / 1000}) to ({box[2] / 1000} {box[3] / 1000})" for box in boxes)
        check.expect(inside, f"{layer} blockage {where} obstructed in the abstract",
                     "no blockage in the database" if not boxes else "not covered")
    check.finish()


if __name__ == "__main__":
    main()
