#!/usr/bin/env python3
# =============================================================================
# check_top_layer.py
# Signal wiring of the final DEF below TopMetal1
# =============================================================================
#
# Run with: python3 scripts/check_top_layer.py [--def FILE]

import argparse
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
DEF = os.path.join(ROOT, "build/flow/results/ihp-sg13g2/bologna/base/6_final.def")

TOP_LAYER = "Metal5"
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SUPPLY = ("POWER", "GROUND")

SEGMENT = re.compile(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD\s+\S+)\s+(\w+)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def statements(lines, section):
    """Statements of one DEF section, each joined onto one line."""
    inside = False
    found = False
    current = []
    for line in lines:
        stripped = line.strip()
        if re.match(rf"{section}\s+\d+\s*;", stripped):
            inside = True
            found = True
            continue
        if stripped == f"END {section}":
            inside = False
            continue
        if not inside:
            continue
        current.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(current)
            current = []
    if not found:
        fail(f"no {section} section")
    if current:
        fail(f"{section} ends inside a statement: {current[0][:60]}")


def check(path):
    if not os.path.isfile(path):
        fail(f"check could not run: {path} not found")
    lines = open(path).read().splitlines()
    above = LAYERS[LAYERS.index(TOP_LAYER) + 1:]

    nets = 0
    segments = {layer: 0 for layer in LAYERS}
    offenders = []
    for section in ("SPECIALNETS", "NETS"):
        for statement in statements(lines, section):
            match = re.match(r"-\s+(\S+)", statement)
            if not match:
                fail(f"{section}: unreadable statement {statement[:60]}")
            name = match.group(1)
            use = re.search(r"\+\s+USE\s+(\w+)", statement)
            if use and use.group(1) in SUPPLY:
                continue
            nets += 1
            for layer in SEGMENT.findall(statement):
                if layer not in segments:
                    fail(f"net {name}: unknown layer {layer}")
                segments[layer] += 1
                if layer in above:
                    offenders.append((name, layer))

    if nets == 0 or sum(segments.values()) == 0:
        fail("check could not run: no routed signal net found")

    ports_above = 0
    for statement in statements(lines, "PINS"):
        if any(re.search(rf"\bLAYER\s+{layer}\b", statement) for layer in above):
            ports_above += 1

    print(f"{'layer':<10} {'segments':>9}")
    for layer in LAYERS:
        print(f"{layer:<10} {segments[layer]:>9}")
    print(f"signal nets {nets}, ports with pins above {TOP_LAYER} {ports_above} (bond pads, not judged)")
    if offenders:
        shown = ", ".join(f"{name} on {layer}" for name, layer in offenders[:5])
        fail(f"{len(offenders)} signal segments above {TOP_LAYER}: {shown}")
    print(f"PASS no signal wire above {TOP_LAYER}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default=DEF)
    arguments = parser.parse_args()
    check(arguments.def_file)


if __name__ == "__main__":
    main()
