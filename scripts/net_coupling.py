#!/usr/bin/env python3
"""Capacitance of chosen nets in two parasitic files, by neighbour.

Reads two SPEF files of the same design (before and after a change), and
for each named net prints its total capacitance in each, and the coupling
capacitance to each neighbour net that differs between the two, largest
change first. It shows which wires of a change load a net.

    net_coupling.py BEFORE.spef AFTER.spef NET [NET ...] [--top N]

Exits 1 when a named net is missing from either file or a file has a
*CAP line that it cannot read.
"""

import argparse
import re
import sys


def read_spef(path, wanted):
    """Total and coupling capacitance (pF) of the wanted nets."""
    names = {}
    nets = {}
    current = None
    section = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and line[1:2].isdigit():
                    index, name = line.split(None, 1)
                    names[index] = name.replace("\\", "")
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1].replace("\\", ""))
                current = name if name in wanted else None
                if current is not None:
                    nets[current] = {"total": float(fields[2]), "coupling": {}, "ground": 0.0}
                section = None
                continue
            if current is None:
                continue
            if line.startswith("*END"):
                current = None
                continue
            if line.startswith("*"):
                section = line.split()[0]
                continue
            if section != "*CAP":
                continue
            fields = line.split()
            if len(fields) == 3:
                nets[current]["ground"] += float(fields[2])
            elif len(fields) == 4:
                other = fields[2].split(":")[0]
                other = names.get(other, other).replace("\\", "")
                coupling = nets[current]["coupling"]
                coupling[other] = coupling.get(other, 0.0) + float(fields[3])
            else:
                raise SystemExit(f"{path}: unread *CAP line of {current}: {line}")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("nets", nargs="+")
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()
    wanted = set(args.nets)
    before = read_spef(args.before, wanted)
    after = read_spef(args.after, wanted)
    missing = [(net, path) for net in args.nets
               for path, found in ((args.before, before), (args.after, after)) if net not in found]
    for net, path in missing:
        print(f"net {net}: not in {path}")
    if missing:
        return 1
    for net in args.nets:
        old, new = before[net], after[net]
        print(f"net {net}: total {old['total'] * 1000:.3f} -> {new['total'] * 1000:.3f} fF, "
              f"ground {old['ground'] * 1000:.3f} -> {new['ground'] * 1000:.3f} fF")
        others = set(old["coupling"]) | set(new["coupling"])
        changes = []
        for other in others:
            delta = new["coupling"].get(other, 0.0) - old["coupling"].get(other, 0.0)
            if abs(delta) > 1e-7:
                changes.append((delta, other))
        changes.sort(key=lambda item: -abs(item[0]))
        gained = sum(delta for delta, _ in changes)
        print(f"  coupling changed to {len(changes)} nets, {gained * 1000:+.3f} fF in all")
        for delta, other in changes[:args.top]:
            print(f"  {delta * 1000:+8.3f} fF  {other}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
