#!/usr/bin/env python3
"""Wires of other nets beside or across chosen nets, from a routed DEF.

For each victim net, prints every segment of a listed aggressor net that
runs parallel to one of the victim's segments on the same layer within
1.5 um (with the length of the run and the distance between centre
lines), and every crossing on the next layer up or down. Aggressors are
given as a file with one net name a line (such as a list of changed nets)
or as a comma-separated list.

    net_neighbours.py FINAL.def VICTIM[,VICTIM] AGGRESSORS

Exits 1 when a victim net has no routed segment in the DEF.
"""

import os
import re
import sys

LAYERS = {"Metal1": 1, "Metal2": 2, "Metal3": 3, "Metal4": 4, "Metal5": 5, "TopMetal1": 6, "TopMetal2": 7}
NEAR = 1500  # database units (1.5 um at 1000 per um)


def segments(text):
    """Straight segments (layer, x0, y0, x1, y1) of one net's routing."""
    out = []
    for part in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", text)[1:]:
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens or tokens[0] not in LAYERS:
            continue
        layer, points, index = tokens[0], [], 1
        last_x = last_y = None
        while index < len(tokens):
            token = tokens[index]
            if token in ("RECT", "VIRTUAL"):
                index = tokens.index(")", index) + 1
                continue
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = last_x if values[0] == "*" else int(values[0])
                y = last_y if values[1] == "*" else int(values[1])
                points.append((x, y))
                last_x, last_y = x, y
                index = end + 1
                continue
            index += 1
        for (xa, ya), (xb, yb) in zip(points, points[1:]):
            out.append((layer, min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb)))
    return out


def read_def(path, wanted):
    found = {}
    in_nets = False
    name, lines = None, []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                lines = [stripped]
                if name not in wanted:
                    name = None
            elif name is not None:
                lines.append(stripped)
            if name is not None and stripped.endswith(";"):
                found[name] = segments(" ".join(lines))
                name = None
    return found


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    path, victims = sys.argv[1], sys.argv[2].split(",")
    if os.path.exists(sys.argv[3]):
        aggressors = set(open(sys.argv[3]).read().replace("\\", "").split())
    else:
        aggressors = set(sys.argv[3].split(","))
    nets = read_def(path, set(victims) | aggressors)
    missing = [victim for victim in victims if not nets.get(victim)]
    for victim in missing:
        print(f"{victim}: no routed segment in {path}")
    if missing:
        return 1
    dbu = 1000.0
    for victim in victims:
        for layer, vx0, vy0, vx1, vy1 in nets[victim]:
            for aggressor in sorted(aggressors - {victim}):
                for other, ax0, ay0, ax1, ay1 in nets.get(aggressor, []):
                    step = abs(LAYERS[other] - LAYERS[layer])
                    if step == 0:
                        run_x = min(ax1, vx1) - max(ax0, vx0)
                        run_y = min(ay1, vy1) - max(ay0, vy0)
                        if vy0 == vy1 and ay0 == ay1 and run_x > 0 and abs(ay0 - vy0) <= NEAR:
                            print(f"{victim} {layer} beside {aggressor}: run {run_x / dbu:.1f} um, "
                                  f"{abs(ay0 - vy0) / dbu:.2f} um apart, at {max(ax0, vx0) / dbu:.1f} {vy0 / dbu:.1f}")
                        if vx0 == vx1 and ax0 == ax1 and run_y > 0 and abs(ax0 - vx0) <= NEAR:
                            print(f"{victim} {layer} beside {aggressor}: run {run_y / dbu:.1f} um, "
                                  f"{abs(ax0 - vx0) / dbu:.2f} um apart, at {vx0 / dbu:.1f} {max(ay0, vy0) / dbu:.1f}")
                    elif step == 1 and ax0 <= vx1 and vx0 <= ax1 and ay0 <= vy1 and vy0 <= ay1:
                        print(f"{victim} {layer} crosses {aggressor} {other} at "
                              f"{max(ax0, vx0) / dbu:.1f} {max(ay0, vy0) / dbu:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
