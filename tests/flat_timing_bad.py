#!/usr/bin/env python3
# Run as: python3 tests/flat_timing_bad.py TILE.spef WORK_FOLDER, with the FLAT_* settings of make/checks.mk.
import os
import re
import subprocess
import sys

source, work = sys.argv[1:3]
NET = "code_data[0]"
FACTOR = 1000.0
os.makedirs(work, exist_ok=True)
broken = os.path.join(work, "nsq_tile.spef")

# BROKEN SPEF
# Extracted SPEF names nets through its name map, the estimated one by name.
names = {}
inside = False
section = None
scaled = 0
with open(source) as spef, open(broken, "w") as output:
    for line in spef:
        fields = line.split()
        if fields[:1] == ["*NAME_MAP"]:
            section = "map"
        elif section == "map" and len(fields) == 2 and fields[0].startswith("*"):
            names[fields[0]] = fields[1].replace("\\", "")
        elif fields[:1] == ["*D_NET"]:
            section = None
            inside = names.get(fields[1], fields[1]).replace("\\", "") == NET
            if inside:
                line = f"*D_NET {fields[1]} {float(fields[2]) * FACTOR:g}\n"
        elif inside and fields[:1] == ["*CAP"]:
            section = "cap"
        elif inside and fields[:1] in (["*RES"], ["*END"]):
            section = None
            inside = fields[0] != "*END"
        elif inside and section == "cap" and len(fields) in (3, 4):
            line = " ".join(fields[:-1] + [f"{float(fields[-1]) * FACTOR:g}"]) + "\n"
            scaled += 1
        output.write(line)
if not scaled:
    raise SystemExit(f"FAIL  no capacitance of {NET} found in {source}")
print(f"{NET}: {scaled} capacitances scaled by {FACTOR:g} in {broken}")

# FLAT TIMING
environment = dict(os.environ, FLAT_TILE_SPEF=broken, FLAT_MODE="func", FLAT_CORNER="SS",
                   FLAT_SDC="constraints/nsq_top_func.sdc", FLAT_OUT=os.path.join(work, "func-SS"))
result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", os.environ.get("CHECKS_THREADS", "4"),
                         "-exit", "scripts/flat_timing.tcl"], env=environment, capture_output=True, text=True)
lines = [line for line in result.stdout.splitlines() if re.match(r"(ok|FAIL) |flat timing", line)]
print("\n".join(lines))
escaped = re.escape(NET)
expected = [r"FAIL  func SS setup WNS -\d",
            rf"FAIL  func SS setup across the tile boundary -\d+\.\d ps, u_tile\[\d\]/code_bus/{escaped}",
            r"flat timing func SS FAIL"]
missed = [pattern for pattern in expected if not any(re.match(pattern, line) for line in lines)]
for pattern in missed:
    print(f"missed: {pattern}")
if result.returncode == 0:
    print("missed: flat timing passed the broken SPEF")
failed = len(missed) + (result.returncode == 0)
print(f"flat timing bad input: {'FAIL' if failed else 'PASS'}")
sys.exit(1 if failed else 0)
