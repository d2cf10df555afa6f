#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trace", help="VCD written from the start of the window")
    parser.add_argument("output", help="VCD that ends at the window's last edge")
    parser.add_argument("--mark", default="in_window", help="signal of the testbench shell that marks the window")
    args = parser.parse_args()

    # HEADER
    # The mark is the only signal of the shell's own scope, one level below the root.
    mark_code = None
    depth = 0
    window_end = None
    time_now = None
    started = False
    mark_high = False
    with open(args.trace) as source, open(args.output, "w") as target:
        for line in source:
            if mark_code is None or not started:
                words = line.split()
                if words[:1] == ["$scope"]:
                    depth += 1
                elif words[:1] == ["$upscope"]:
                    depth -= 1
                elif words[:1] == ["$var"] and depth == 1 and len(words) >= 5 and words[4] == args.mark:
                    mark_code = words[3]
                elif words[:1] == ["$enddefinitions"]:
                    started = True
                    if mark_code is None:
                        sys.exit(f"FAIL activity window: no signal {args.mark} in {args.trace}")
                target.write(line)
                continue

            # CHANGES
            # Changes at the window's last edge are kept, so that every edge of the window is counted once.
            if line.startswith("#"):
                time_now = int(line[1:])
                if window_end is not None and time_now > window_end:
                    break
            elif line.rstrip() == "1" + mark_code:
                mark_high = True
            elif mark_high and window_end is None and line.rstrip() == "0" + mark_code:
                window_end = time_now
            target.write(line)

    if window_end is None:
        sys.exit(f"FAIL activity window: {args.mark} never falls in {args.trace}")
    print(f"{args.output}: window ends at {window_end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
