#!/usr/bin/env python3
# =============================================================================
# spef_scale.py
# Capacitance of a SPEF scaled by one factor
# =============================================================================
#
# Run with: python3 flow/spef_scale.py INPUT FACTOR OUTPUT
#
# The kit's extraction rules are nominal. Sign-off takes its slow and fast
# corners as the nominal capacitance times 1.12 and 0.88, so the post-route
# repair reads the same parasitics by scaling the flow's extraction.

import sys


def scale(source, factor, target):
    section = None
    nets = 0
    caps = 0
    with open(source) as lines, open(target, "w") as output:
        for line in lines:
            fields = line.split()
            if fields and fields[0].startswith("*"):
                keyword = fields[0]
                if keyword == "*D_NET":
                    if len(fields) != 3:
                        raise ValueError(f"unreadable net line: {line.strip()}")
                    fields[2] = f"{float(fields[2]) * factor:.6g}"
                    line = " ".join(fields) + "\n"
                    nets += 1
                section = keyword
            elif section == "*CAP" and fields:
                if len(fields) not in (3, 4):
                    raise ValueError(f"unreadable capacitance line: {line.strip()}")
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                caps += 1
            output.write(line)
    if nets == 0 or caps == 0:
        raise ValueError(f"{source}: no net or no capacitance found")
    return nets, caps


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: spef_scale.py INPUT FACTOR OUTPUT")
    nets, caps = scale(sys.argv[1], float(sys.argv[2]), sys.argv[3])
    print(f"spef_scale: {nets} nets, {caps} capacitances times {sys.argv[2]}")
