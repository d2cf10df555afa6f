#!/usr/bin/env python3
# Run as: openroad -python -exit tests/check_targets_bad.py CHECK TOP.odb TILE.odb WORK_FOLDER
import os
import re
import subprocess
import sys

import odb

check, top_path, tile_path, work = sys.argv[1:5]
os.makedirs(work, exist_ok=True)


def read(path):
    database = odb.read_db(odb.dbDatabase.create(), path)
    return database, database.getChip().getBlock()


def master(database, name):
    found = database.findMaster(name)
    if found is None:
        raise SystemExit(f"FAIL  no master {name} in the database")
    return found


def function_cells(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isCore() and
            not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))]


def swap_to_slvt(database, block, share):
    # Swaps every n-th LVT cell for its SLVT twin, which has the same footprint and pins.
    cells = [inst for inst in function_cells(block) if inst.getMaster().getName().endswith("_L")]
    step = max(1, int(1 / share))
    for inst in cells[::step]:
        inst.swapMaster(master(database, inst.getMaster().getName()[:-2] + "_SL"))


def write(database, name):
    path = os.path.join(work, name)
    odb.write_db(database, path)
    return path


# FAULTS
if check == "utilization":
    database, block = read(tile_path)
    core = block.getCoreArea()
    extra = master(database, "BUFx24_ASAP7_75t_L")
    added = 0
    while added * extra.getWidth() * extra.getHeight() < 0.03 * core.dx() * core.dy():
        inst = odb.dbInst.create(block, extra, f"extra_{added}")
        inst.setLocation(core.xMin(), core.yMin())
        inst.setPlacementStatus("PLACED")
        added += 1
    arguments = ["--tile-db", write(database, "tile.odb")]
    expected = [r"FAIL  tile utilization 6\d\.\d%"]

elif check == "channels":
    database, block = read(top_path)
    tile = next(inst for inst in block.getInsts() if inst.getName().replace("\\", "") == "u_tile[1]")
    x, y = tile.getLocation()
    tile.setPlacementStatus("PLACED")
    tile.setLocation(x + 5 * block.getDbUnitsPerMicron(), y)
    arguments = ["--top-db", write(database, "top.odb")]
    expected = [r"FAIL  channel u_tile\[0\] to u_tile\[1\] 1[45]\.\d+ um"]

elif check == "keepout":
    database, block = read(top_path)
    tech = database.getTech()
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    x = die.xMax() - 20 * dbu
    y = die.yMin() + 20 * dbu

    spare = odb.dbInst.create(block, master(database, "BUFx2_ASAP7_75t_L"), "keepout_spare")
    spare.setLocation(x, y)
    spare.setPlacementStatus("PLACED")

    for name, kind, layer in (("keepout_signal", "SIGNAL", "M2"), ("keepout_clock", "CLOCK", "M4")):
        net = odb.dbNet.create(block, name)
        net.setSigType(kind)
        encoder = odb.dbWireEncoder()
        encoder.begin(odb.dbWire.create(net))
        encoder.newPath(tech.findLayer(layer), "ROUTED")
        encoder.addPoint(x, y)
        encoder.addPoint(x + 5 * dbu, y)
        encoder.end()

    supply = odb.dbSWire.create(block.findNet("VDD"), "ROUTED")
    odb.dbSBox.create(supply, tech.findLayer("M5"), x, y - 2 * dbu, x + 5 * dbu, y - 1 * dbu, "STRIPE")
    odb.dbSBox.create(supply, tech.findVia("VIA78"), x, y + 5 * dbu, "STRIPE")
    odb.dbFill.create(block, False, 0, tech.findLayer("M1"), x, y + 8 * dbu, x + dbu, y + 9 * dbu)

    arguments = ["--top-db", write(database, "top.odb")]
    expected = [r"FAIL  cells in the keep-out: 1: first \['keepout_spare'\]",
                r"FAIL  signal wires below M8 in the keep-out: 1: first \['keepout_signal M2'\]",
                r"FAIL  clock wires below M8 in the keep-out: 1: first \['keepout_clock M4'\]",
                r"FAIL  supply wires below M8 in the keep-out: 1: first \['VDD M5'\]",
                r"FAIL  vias below M8 in the keep-out: 1: first \['VDD M7'\]",
                r"FAIL  metal fill shapes below M8 in the keep-out: 1"]

elif check == "slvt":
    top_database, top_block = read(top_path)
    tile_database, tile_block = read(tile_path)
    swap_to_slvt(top_database, top_block, 0.4)
    swap_to_slvt(tile_database, tile_block, 0.4)
    arguments = ["--top-db", write(top_database, "top.odb"), "--tile-db", write(tile_database, "tile.odb")]
    expected = [r"FAIL  tile SLVT \d+ of \d+ cells, \d+\.\d%",
                r"FAIL  top SLVT \d+ of \d+ cells, \d+\.\d%",
                r"FAIL  design \(top and 8 tiles\) SLVT \d+ of \d+ cells, \d+\.\d%"]

elif check == "gating":
    database, block = read(tile_path)
    port = block.findBTerm("clk_core").getNet()
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(("DFF", "SDF"))]
    for inst in flops[::6]:
        clock = inst.findITerm("CLK")
        clock.disconnect()
        clock.connect(port)
    arguments = ["--top-db", top_path, "--tile-db", write(database, "tile.odb")]
    expected = [r"FAIL  tile flops behind clock gates \d+ of \d+, 8\d\.\d%",
                r"FAIL  design \(top and 8 tiles\) flops behind clock gates \d+ of \d+, 8\d\.\d%"]

else:
    raise SystemExit(f"FAIL  no bad-input test for {check}")

# CHECK
result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", "scripts/check_targets.py", check] + arguments,
                        capture_output=True, text=True)
print(result.stdout)
missed = [pattern for pattern in expected if not re.search(pattern, result.stdout)]
for pattern in missed:
    print(f"missed: {pattern}")
if result.returncode == 0:
    print("missed: the check passed the broken copy")
failed = len(missed) + (result.returncode == 0)
print(f"{check} bad input: {len(expected) - len(missed)} of {len(expected)} faults named, "
      f"{'FAIL' if failed else 'PASS'}")
sys.exit(1 if failed else 0)
