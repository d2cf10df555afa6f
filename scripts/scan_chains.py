#!/usr/bin/env python3
import argparse
import re
import sys

TILE_CHAINS = 8
TOP_CHAINS = 4
TILES = 8

STITCH_LINE = re.compile(r"^scan chain (\d+): (?:\S+, )?(\d+) flops\s*$")
SCAN_FLOP = re.compile(r"^\s*SDFH\w*_ASAP7_75t_\w+\s+\S+\s*\(")


def stitched_lengths(path, chains):
    lengths = {}
    with open(path) as log:
        for line in log:
            match = STITCH_LINE.match(line)
            if not match:
                continue
            chain, length = int(match.group(1)), int(match.group(2))
            if chain in lengths and lengths[chain] != length:
                sys.exit(f"{path}: chain {chain} stitched twice with {lengths[chain]} and {length} flops")
            lengths[chain] = length
    if sorted(lengths) != list(range(chains)):
        sys.exit(f"{path}: stitch report names chains {sorted(lengths)}, expected 0 to {chains - 1}")
    return [lengths[chain] for chain in range(chains)]


def scan_flops(path):
    with open(path) as netlist:
        return sum(1 for line in netlist if SCAN_FLOP.match(line))


# Every scan flop of the netlist must sit on one of the reported chains.
def check_count(netlist, lengths):
    count = scan_flops(netlist)
    if count != sum(lengths):
        sys.exit(f"{netlist}: {count} scan flops, but the stitch report puts {sum(lengths)} on chains")
    print(f"{netlist}: {count} scan flops, all on chains")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-report", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-report")
    parser.add_argument("--top-netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tile = stitched_lengths(args.tile_report, TILE_CHAINS)
    check_count(args.tile_netlist, tile)
    lengths = tile

    # TOP CHAINS
    # Chain 4+8t+c of the top is chain c of tile t, wired through in the RTL.
    if args.top_report or args.top_netlist:
        if not (args.top_report and args.top_netlist):
            sys.exit("the top needs both --top-report and --top-netlist")
        top = stitched_lengths(args.top_report, TOP_CHAINS)
        check_count(args.top_netlist, top)
        lengths = top + tile * TILES

    with open(args.out, "w") as out:
        for chain, length in enumerate(lengths):
            out.write(f"{chain} {length}\n")
    print(f"{args.out}: {len(lengths)} chains, {min(lengths)} to {max(lengths)} flops")


if __name__ == "__main__":
    main()
