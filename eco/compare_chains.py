#!/usr/bin/env python3
# =============================================================================
# compare_chains.py
# Patched scan chains against the release chains
# =============================================================================

import argparse
import collections
import re
import runpy
import sys

CHAINS = 16
GROUPS = 4


def read_rows(text, path):
    section = None
    rows = []
    summary = {}
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.fullmatch(r"\[(.+)\]", line)
        if match:
            section = match.group(1)
            continue
        fields = line.split()
        if section == "summary":
            summary[fields[0]] = int(fields[1])
        elif section == "flip-flops":
            if len(fields) != 7 or not all(f.isdigit() for f in fields[:3]):
                raise ValueError(f"{path} line {number}: not chain, order, group, edge, in, out, name")
            rows.append({"chain": int(fields[0]), "order": int(fields[1]), "group": int(fields[2]),
                         "edge": fields[3], "in": fields[4], "out": fields[5], "name": fields[6]})
    if not rows:
        raise ValueError(f"{path} lists no flip-flop")
    if summary.get("flip-flops") != len(rows):
        raise ValueError(f"{path}: summary gives {summary.get('flip-flops')} flip-flops, the file lists {len(rows)}")
    chains = collections.defaultdict(list)
    for row in sorted(rows, key=lambda r: (r["chain"], r["order"])):
        chains[row["chain"]].append(row)
    return chains


parser = argparse.ArgumentParser()
parser.add_argument("--release", required=True)
parser.add_argument("--patch", required=True)
parser.add_argument("--new", required=True, help="pattern of the patch's new flip-flops")
parser.add_argument("--case", help="test case that spoils the patch's chain file")
arguments = parser.parse_args()

failures = []
try:
    case = runpy.run_path(arguments.case) if arguments.case else {}
    release = read_rows(open(arguments.release).read(), arguments.release)
    text = open(arguments.patch).read()
    if "spoil_text" in case:
        text = case["spoil_text"](text)
    patch = read_rows(text, arguments.patch)
    new = re.compile(arguments.new)

    added = [row for rows in patch.values() for row in rows if new.fullmatch(row["name"])]
    if not added:
        failures.append(f"no flip-flop of the patch matches {arguments.new}")

    def kept(row):
        return (row["name"], row["group"], row["edge"], row["in"], row["out"])

    for chain in range(CHAINS):
        old = [kept(r) for r in release.get(chain, [])]
        now = [kept(r) for r in patch.get(chain, []) if not new.fullmatch(r["name"])]
        if old != now:
            where = next((i for i, (a, b) in enumerate(zip(old, now)) if a != b), min(len(old), len(now)))
            failures.append(f"chain {chain} differs from the release at release position {where}")

    lengths = {c: len(patch.get(c, [])) for c in range(CHAINS)}
    if max(lengths.values()) - min(lengths.values()) > 1:
        failures.append(f"patched chain lengths from {min(lengths.values())} to {max(lengths.values())}")
    for chain, length in lengths.items():
        share = collections.Counter(r["group"] for r in patch.get(chain, []))
        for group in range(GROUPS):
            if share[group] not in (length // GROUPS, -(-length // GROUPS)):
                failures.append(f"chain {chain} has {share[group]} of {length} in group {group}")
    total = sum(lengths.values())
    groups = collections.Counter(r["group"] for rows in patch.values() for r in rows)
    for group in range(GROUPS):
        if abs(groups[group] - total / GROUPS) >= 1:
            failures.append(f"group {group} holds {groups[group]} of {total} flip-flops")
except Exception as error:
    failures.append(f"check could not run: {error}")

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    print(f"CHAIN COMPARE FAIL ({len(failures)})")
    sys.exit(1)
print(f"chains: {len(added)} new flip-flops, the release order kept in all {CHAINS} chains, "
      f"lengths {min(lengths.values())} to {max(lengths.values())}, groups "
      + " ".join(str(groups[g]) for g in range(GROUPS)))
print("CHAIN COMPARE PASS")
