#!/usr/bin/env python3
import argparse
import sys


def gated_codes(scope_vars, clock_code):
    # Clock gate outputs, and then the outputs of buffers and inverters that they drive, as a built clock tree has
    # them below the gates. The simulator gives one code to every port on a net, so codes connect the cells.
    codes = {ports["GCLK"] for ports in scope_vars.values() if "GCLK" in ports}
    buffers = [ports for ports in scope_vars.values() if set(ports) == {"A", "Y"}]
    while True:
        found = {ports["Y"] for ports in buffers if ports["A"] in codes and ports["Y"] not in codes}
        if not found:
            break
        codes |= found
    codes.discard(clock_code)
    return codes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trace", help="activity of a run")
    parser.add_argument("output", help="the same activity with every gated clock following clk_core")
    args = parser.parse_args()

    scopes = []
    scope_vars = {}
    clock_code = None
    gated = set()
    in_header = True
    with open(args.trace) as source, open(args.output, "w") as target:
        for line in source:
            if in_header:
                words = line.split()
                if words[:1] == ["$scope"]:
                    scopes.append(words[2])
                elif words[:1] == ["$upscope"]:
                    scopes.pop()
                elif words[:1] == ["$var"] and len(words) >= 5:
                    scope_vars.setdefault(tuple(scopes), {})[words[4]] = words[3]
                    if words[4] == "clk_core" and scopes[-1:] == ["dut"]:
                        clock_code = words[3]
                elif words[:1] == ["$enddefinitions"]:
                    in_header = False
                    if clock_code is None:
                        sys.exit(f"no clk_core in {args.trace}")
                    gated = gated_codes(scope_vars, clock_code)
                    if not gated:
                        sys.exit(f"no clock gate output in {args.trace}")
                target.write(line)
                continue

            # CHANGES
            value = line[:1]
            code = line[1:].rstrip()
            scalar = value in ("0", "1", "x", "z")
            if scalar and code in gated:
                continue
            target.write(line)
            if scalar and code == clock_code:
                target.writelines(value + other + "\n" for other in gated)

    if in_header:
        sys.exit(f"no end of definitions in {args.trace}")
    print(f"{args.output}: {len(gated)} gated clock nets follow clk_core")
    return 0


if __name__ == "__main__":
    sys.exit(main())
