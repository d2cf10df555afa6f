#!/usr/bin/env python3
# Run as: openroad -python -exit tests/check_floorplan_bad.py PLACED.odb TOP_SETTINGS WORK_FOLDER
# Breaks a copy of a placed top in six ways and expects scripts/check_floorplan.py to name each one.
import os
import re
import subprocess
import sys

import odb

placed, settings, work = sys.argv[1:4]
os.makedirs(work, exist_ok=True)

database = odb.read_db(odb.dbDatabase.create(), placed)
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# FAULTS
tiles = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "nsq_tile"),
               key=lambda inst: (-inst.getBBox().yMin(), inst.getBBox().xMin()))
x, y = tiles[1].getLocation()
tiles[1].setPlacementStatus("PLACED")
tiles[1].setLocation(x + 5 * dbu, y)

banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_128x64"),
               key=lambda inst: inst.getBBox().xMin())
banks[0].setPlacementStatus("PLACED")
banks[0].setOrient("R0")

pin = block.findBTerm("in_valid").getBPins()[0]
box = pin.getBoxes()[0]
layer = box.getTechLayer()
odb.dbBox.destroy(box)
middle = (die.xMin() + die.xMax()) // 2
odb.dbBox.create(pin, layer, middle, die.yMax() - 84, middle + 24, die.yMax())

net = block.findNet("VDD")
swire = odb.dbSWire.create(net, "ROUTED")
keepout_x = die.xMax() - (die.xMax() - die.xMin()) // 8
odb.dbSBox.create(swire, tech.findLayer("M5"), keepout_x, die.yMin() + 2 * dbu, keepout_x + 120,
                  die.yMin() + 20 * dbu, "STRIPE")

spare = odb.dbInst.create(block, database.findMaster("BUFx2_ASAP7_75t_L"), "keepout_spare")
spare.setLocation(keepout_x, die.yMin() + 10 * dbu)
spare.setPlacementStatus("PLACED")

broken_odb = os.path.join(work, "broken.odb")
odb.write_db(database, broken_odb)
broken_settings = os.path.join(work, "top.mk")
with open(settings) as source, open(broken_settings, "w") as target:
    target.write(re.sub(r"(TOP_MAX_ROUTING_LAYER\s*:?=\s*)M7", r"\1M8", source.read()))

# CHECK
result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", "scripts/check_floorplan.py",
                         "--odb", broken_odb, "--top-settings", broken_settings],
                        capture_output=True, text=True)
print(result.stdout)
expected = [
    r"FAIL  channel at .* is 1[45]\.\d+ um",
    r"FAIL  .*u_input_bank.* pins face its channel",
    r"FAIL  no pin elsewhere: in_valid on north",
    r"FAIL  no wiring below M8 in the keep-out",
    r"FAIL  no instance in the keep-out: 1, first \['keepout_spare'\]",
    r"FAIL  top routes up to M7",
]
passed = 0
for pattern in expected:
    if re.search(pattern, result.stdout):
        passed += 1
    else:
        print(f"missed: {pattern}")
if result.returncode == 0:
    print("missed: the check passed the broken copy")
failed = len(expected) - passed + (result.returncode == 0)
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
