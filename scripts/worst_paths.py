#!/usr/bin/env python3
"""Excerpt of the worst paths from a signoff run's timing reports, for the record of a run.

    scripts/worst_paths.py RUN_NAME SIGNOFF_DIR [SIGNOFF_DIR ...] > runs/RUN_paths.txt

For each SIGNOFF_DIR (build/signoff/LEVEL of a signoff run), the paths of least slack for setup at SS and hold
at FF in every mode, over all path groups of the report: startpoint, endpoint, arrival, required and slack. It
stops with an error on a missing report, a report without paths or a path it cannot read, so that an excerpt
never leaves a report out.
"""
import os
import re
import sys

PATHS_PER_REPORT = 3


def paths(text):
    """Each path of a report_checks report as (start, end, arrival, required, slack)."""
    found = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        arrival = re.search(r"^\s+(-?[0-9.]+)\s+data arrival time", block, re.M)
        required = re.search(r"^\s+(-?[0-9.]+)\s+data required time", block, re.M)
        slack = re.search(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (end and arrival and required and slack):
            raise ValueError("a path without endpoint, arrival, required time or slack")
        found.append((start, end.group(1), float(arrival.group(1)), float(required.group(1)),
                      float(slack.group(1))))
    return found


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    run = sys.argv[1]
    print(f"Worst paths of {run}, from signoff's timing reports.")
    print("Written by: scripts/worst_paths.py " + " ".join(sys.argv[1:]))
    print("Times in ns, the paths of least slack in each report.")
    for folder in sys.argv[2:]:
        timing = os.path.join(folder, "timing")
        modes = sorted(name for name in os.listdir(timing) if os.path.isdir(os.path.join(timing, name)))
        if not modes:
            sys.exit(f"no mode folder in {timing}")
        for mode in modes:
            for corner, check in (("SS", "setup"), ("FF", "hold")):
                report = os.path.join(timing, mode, corner, f"{check}.rpt")
                with open(report) as handle:
                    found = paths(handle.read())
                if not found:
                    sys.exit(f"no path in {report}")
                print()
                print(f"{os.path.basename(folder.rstrip('/'))} {mode} {check} at {corner} ({report}):")
                worst = sorted(found, key=lambda path: path[4])[:PATHS_PER_REPORT]
                for start, end, arrival, required, slack in worst:
                    print(f"  slack {slack:+.4f}  arrival {arrival:.4f}  required {required:.4f}")
                    print(f"    from {start}")
                    print(f"    to   {end}")


if __name__ == "__main__":
    main()
