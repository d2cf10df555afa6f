#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^\s*SDFH\w*_ASAP7_75t_\w+\s+(\S+)\s*\(")
SCAN_INPUT_PIN = re.compile(r"\.SI\(([^()]*)\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b")


# CUT
# The SI pin of the middle scan flop in netlist order is tied low, which breaks whatever chain holds it.
def cut(lines):
    flops = [index for index, line in enumerate(lines) if SCAN_FLOP.match(line)]
    if not flops:
        sys.exit("no scan flops in the netlist")
    start = flops[len(flops) // 2]
    name = SCAN_FLOP.match(lines[start]).group(1)
    for index in range(start, len(lines)):
        if SCAN_INPUT_PIN.search(lines[index]):
            lines[index] = SCAN_INPUT_PIN.sub(".SI(1'b0)", lines[index], count=1)
            print(f"cut: SI of {name} tied low")
            return
        if lines[index].rstrip().endswith(");"):
            break
    sys.exit(f"no SI connection on {name}")


# SWAP
# Every use of two scan input ports is exchanged, outside the declarations.
def swap(lines, first, second):
    names = {f"scan_in[{first}]": f"scan_in[{second}]", f"scan_in[{second}]": f"scan_in[{first}]"}
    pattern = re.compile("|".join(re.escape(name) + r"(?![0-9])" for name in names))
    uses = {name: 0 for name in names}
    for index, line in enumerate(lines):
        if DECLARATION.match(line):
            continue

        def exchange(match):
            uses[match.group(0)] += 1
            return names[match.group(0)]

        lines[index] = pattern.sub(exchange, line)
    for name, count in uses.items():
        if count == 0:
            sys.exit(f"{name} is not used in the netlist")
    print(f"swap: scan_in[{first}] and scan_in[{second}] exchanged")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["cut", "swap"])
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--chains", default="0,1")
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        lines = netlist.readlines()
    if args.mode == "cut":
        cut(lines)
    else:
        first, second = (int(chain) for chain in args.chains.split(","))
        swap(lines, first, second)
    with open(args.out, "w") as out:
        out.writelines(lines)


if __name__ == "__main__":
    main()
