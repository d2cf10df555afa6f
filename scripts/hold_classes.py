#!/usr/bin/env python3
# Run as: openroad -python -exit scripts/hold_classes.py --db LEVEL.odb [--db ...]
import argparse
import re
import sys

import odb

HOLD_PREFIX = "hold"
# Hold repair names a buffer after the module of the pin that it serves (u_feed/hold123), so the leaf is matched.
HOLD_NAME = re.compile(r"(^|/)hold\d+$")


def read_block(path):
    database = odb.read_db(odb.dbDatabase.create(), path)
    if database is None or database.getChip() is None or database.getChip().getBlock() is None:
        raise SystemExit(f"FAIL  cannot read {path}")
    return database.getChip().getBlock()


def is_hold(inst):
    return HOLD_NAME.search(inst.getName().replace("\\", "")) is not None


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def output_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]


def input_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]


# The first cell ahead of a run of hold buffers, or the input port that drives it.
def source_is_port(inst):
    seen = set()
    while is_hold(inst) and inst.getName() not in seen:
        seen.add(inst.getName())
        nets = input_nets(inst)
        if len(nets) != 1:
            return False
        if nets[0].getBTerms():
            return True
        driver = driver_of(nets[0])
        if driver is None:
            return False
        inst = driver.getInst()
    return False


# What the run of hold buffers behind inst feeds: SI pins, other pins, output ports.
def loads(inst):
    found = set()
    frontier = [inst]
    seen = set()
    while frontier:
        current = frontier.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for net in output_nets(current):
            if net.getBTerms():
                found.add("port")
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    continue
                load = iterm.getInst()
                if is_hold(load):
                    frontier.append(load)
                elif iterm.getMTerm().getName() == "SI":
                    found.add("scan")
                else:
                    found.add("functional")
    return found


def classify(inst):
    found = loads(inst)
    if not found:
        return None
    if "port" in found or source_is_port(inst):
        return "port"
    if found == {"scan"}:
        return "scan-in"
    if found == {"functional"}:
        return "functional"
    return "scan-in and functional"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", action="append", required=True)
    args = parser.parse_args()

    classes = ("scan-in", "functional", "scan-in and functional", "port")
    failed = False
    print(f"{'database':60s} " + " ".join(f"{name:>22s}" for name in classes) + f" {'all':>8s}")
    for path in args.db:
        block = read_block(path)
        counts = dict.fromkeys(classes, 0)
        unloaded = 0
        for inst in block.getInsts():
            if not is_hold(inst):
                continue
            name = classify(inst)
            if name is None:
                unloaded += 1
            else:
                counts[name] += 1
        total = sum(counts.values()) + unloaded
        print(f"{path:60s} " + " ".join(f"{counts[name]:22d}" for name in classes) + f" {total:8d}")
        if unloaded:
            print(f"FAIL  {path}: {unloaded} hold buffers drive nothing")
            failed = True
        if total == 0:
            print(f"FAIL  {path}: no cell named {HOLD_PREFIX}*, so hold repair left no buffers or named them otherwise")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
