#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--register", default="cfg_ack")
    parser.add_argument("--reset", default="cfg_reset_n")
    args = parser.parse_args()

    with open(args.source) as source:
        lines = source.readlines()
    branch = re.compile(r"^\s*if \(!" + re.escape(args.reset) + r"\) begin\s*$")
    assignment = re.compile(r"^\s*" + re.escape(args.register) + r" <= [^;]+;\s*$")

    # The register keeps its start value through the reset once its assignment leaves the reset branch.
    removed = []
    inside = False
    for index, line in enumerate(lines):
        if branch.match(line):
            inside = True
        elif inside and re.match(r"^\s*end\b", line):
            inside = False
        elif inside and assignment.match(line):
            removed.append(index)
    if len(removed) != 1:
        sys.exit(f"{args.source}: {len(removed)} reset assignments of {args.register} under {args.reset}, expected 1")

    print(f"{args.source}:{removed[0] + 1}: removed '{lines[removed[0]].strip()}'")
    del lines[removed[0]]
    with open(args.out, "w") as out:
        out.writelines(lines)


if __name__ == "__main__":
    main()
