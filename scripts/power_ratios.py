#!/usr/bin/env python3
import argparse
import json
import sys

GROUPS = ("Clock", "Sequential", "Combinational", "Macro", "Pad", "Total")
COLUMNS = ("internal", "switching", "leakage", "total")
RUNS = ("workload", "idle", "one_pol")
LIMITS = {"idle": 15.0, "one_pol": 60.0}


def read_power(path):
    with open(path) as handle:
        report = json.load(handle)
    return {group: {column: float(report[group][column]) for column in COLUMNS} for group in GROUPS}


# The SRAMs are left out. The tiles' cells are in the cell groups of the top, because the tile is read as a netlist.
def cell_power(power, column="total"):
    return power["Total"][column] - power["Macro"][column] - power["Pad"][column]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="top and tile netlists, for the table")
    parser.add_argument("--parasitics", required=True, help="SPEF files read, for the table")
    parser.add_argument("--summary", help="file for the table")
    parser.add_argument("reports", nargs="+", help="RUN=FILE for workload, idle and one_pol")
    args = parser.parse_args()

    files = dict(item.split("=", 1) for item in args.reports)
    missing = [run for run in RUNS if run not in files]
    if missing:
        print(f"FAIL power ratios: no report for {', '.join(missing)}")
        return 1
    try:
        power = {run: read_power(files[run]) for run in RUNS}
    except (OSError, KeyError, TypeError, ValueError) as error:
        print(f"FAIL power ratios: unreadable report ({error})")
        return 1
    full = cell_power(power["workload"])
    if full <= 0.0:
        print("FAIL power ratios: no standard-cell power in the workload run")
        return 1

    # TABLE
    lines = [f"netlists: {args.netlist}", f"parasitics: {args.parasitics}", ""]
    lines.append(f"{'run':<10}{'clock':>9}{'seq':>9}{'comb':>9}{'leakage':>9}{'cells':>9}{'SRAM':>9}{'ratio':>8}")
    failures = []
    for run in RUNS:
        groups = power[run]
        cells = cell_power(groups)
        ratio = 100.0 * cells / full
        row = f"{run:<10}"
        for group in ("Clock", "Sequential", "Combinational"):
            row += f"{groups[group]['total'] * 1e3:>9.3f}"
        row += f"{cell_power(groups, 'leakage') * 1e3:>9.3f}{cells * 1e3:>9.3f}{groups['Macro']['total'] * 1e3:>9.3f}"
        row += f"{ratio:>7.1f}%"
        lines.append(row)
        if run in LIMITS and ratio > LIMITS[run]:
            failures.append(f"{run} at {ratio:.1f}% of full load, limit {LIMITS[run]:.0f}%")
    lines.append("")
    lines.append("Power in mW at TT. Leakage and cells leave out the SRAM macros.")
    if failures:
        lines.append("FAIL power ratios: " + "; ".join(failures))
    else:
        lines.append("PASS power ratios")
    text = "\n".join(lines)
    print(text)
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(text + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
