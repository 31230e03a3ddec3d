#!/usr/bin/env python3
# ============================================================================
# worst_paths.py
# Worst sign-off paths of each mode as a table
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

MODES = ["func", "mbist", "capture", "shift"]
START = re.compile(r"^Startpoint: (\S+)")
END = re.compile(r"^Endpoint: (\S+)")
SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")
CELL_SUFFIX = re.compile(r"\$_\w+_$")


def read_paths(report):
    paths = []
    start = end = None
    for number, line in enumerate(report.read_text().splitlines(), 1):
        if match := START.match(line):
            start = match.group(1)
        elif match := END.match(line):
            end = match.group(1)
        elif match := SLACK.match(line):
            if start is None or end is None:
                sys.exit(f"worst_paths.py: {report}:{number}: slack without start and end point")
            paths.append((start, end, float(match.group(1)) * 1000.0))
            start = end = None
    return paths


def main():
    parser = argparse.ArgumentParser(description="List the worst setup and hold paths of a sign-off run.")
    parser.add_argument("timing", help="timing folder of the sign-off run")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--hold-corner", default="FF")
    parser.add_argument("--modes", default=",".join(MODES), help="modes, with commas between them")
    args = parser.parse_args()

    status = 0
    for check, corner in (("setup", args.setup_corner), ("hold", args.hold_corner)):
        for mode in args.modes.split(","):
            report = Path(args.timing) / mode / corner / f"{check}.rpt"
            if not report.is_file():
                print(f"FAIL  no report {report}")
                status = 1
                continue
            paths = read_paths(report)
            if len(paths) < args.count:
                print(f"FAIL  {report}: {len(paths)} paths, {args.count} expected")
                status = 1
            print(f"\n{check} {mode} {corner}\n")
            print(f"{'Start':60s}  {'End':60s}  {'Slack (ps)':>10s}")
            for start, end, slack in paths[:args.count]:
                print(f"{CELL_SUFFIX.sub('', start):60s}  {CELL_SUFFIX.sub('', end):60s}  {slack:10.1f}")
    return status


if __name__ == "__main__":
    sys.exit(main())
