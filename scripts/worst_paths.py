#!/usr/bin/env python3
# =============================================================================
# worst_paths.py
# Worst setup and hold path of each mode and corner
# =============================================================================
#
# Run with: python3 scripts/worst_paths.py --timing DIR --output FILE
#
# Reads the setup.rpt and hold.rpt that signoff writes under
# timing/MODE/CORNER/, lists the worst path of each, and gives the worst
# setup and hold path of each mode in full, for the run records. TNS is 0
# where the worst slack is met. Where it is not, the reports hold only the
# worst paths, so the sum of their negative slacks is given as a bound and
# marked with "<=".

import argparse
import os
import re
import sys

MODES = ["func", "shift", "capture", "bist"]
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def paths(report):
    """Each path of a report as (slack, lines)."""
    block = []
    found = []
    for line in open(report):
        line = line.rstrip("\n")
        if line.startswith("Startpoint:"):
            block = []
        block.append(line)
        match = SLACK.match(line)
        if match:
            found.append((float(match.group(1)), block))
            block = []
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--run", required=True, help="run name for the header")
    arguments = parser.parse_args()

    rows = []
    sections = []
    for mode in MODES:
        folder = os.path.join(arguments.timing, mode)
        if not os.path.isdir(folder):
            sys.exit(f"FAIL no timing folder for mode {mode}: {folder}")
        for check in ("setup", "hold"):
            worst = None
            for corner in sorted(os.listdir(folder)):
                report = os.path.join(folder, corner, f"{check}.rpt")
                if not os.path.isfile(report):
                    sys.exit(f"FAIL {report} not found")
                found = paths(report)
                if not found:
                    sys.exit(f"FAIL {report} holds no path with a slack")
                slack, lines = min(found, key=lambda item: item[0])
                start = next((line.split(":", 1)[1].strip() for line in lines if line.startswith("Startpoint:")), "?")
                end = next((line.split(":", 1)[1].strip() for line in lines if line.startswith("Endpoint:")), "?")
                if slack >= 0:
                    tns = f"{0.0:9.3f}"
                else:
                    tns = "<=" + f"{sum(s for s, _ in found if s < 0):.3f}".rjust(7)
                rows.append(f"{mode:<8} {corner:<18} {check:<6} {slack:8.3f} {tns}  {start}  ->  {end}")
                if worst is None or slack < worst[0]:
                    worst = (slack, corner, lines)
            title = f"{mode} {worst[1]} {check}: worst slack {worst[0]:.3f} ns"
            sections.append("\n".join([title, "=" * len(title), ""] + worst[2]))

    with open(arguments.output, "w") as output:
        output.write(f"Worst paths of {arguments.run}, written by scripts/worst_paths.py "
                     f"from the sign-off timing reports\n\n")
        output.write(f"{'mode':<8} {'corner':<18} {'check':<6} {'slack ns':>8} {'TNS ns':>9}  startpoint  ->  endpoint\n")
        output.write("\n".join(rows) + "\n\n\n")
        output.write("\n\n\n".join(sections) + "\n")
    print(f"worst_paths: {len(rows)} paths listed, {len(sections)} in full, in {arguments.output}")


if __name__ == "__main__":
    main()
