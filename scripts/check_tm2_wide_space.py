#!/usr/bin/env python3
# =============================================================================
# check_tm2_wide_space.py
# The kit's rule TM2.bR on a GDS: space beside wide TopMetal2 lines
# =============================================================================
#
# Run with: python3 scripts/check_tm2_wide_space.py --gds FILE [options]
#
# TM2.bR (recommended rule): TopMetal2 lines stand at least 5.0 um apart
# where at least one of them is wider than 5.0 um and they run side by side
# for more than 50.0 um; inductor regions are exempt. The three values are
# read from the kit's rule files, as its deck reads them.
#
# The kit's deck measures this rule as the separation between TopMetal2 and
# its own wide part. KLayout finds no pair there when both lines belong to
# the wide part, so the deck passed two 12 um lines 3 um apart (the case
# tests/cases/tm2_wide_space/ring_pair_3um.py gives no marker in it). This
# check takes every space under the limit with the required run between
# TopMetal2 shapes, and keeps those where one edge lies on a line wider than
# the width limit.

import argparse
import json
import os
import runpy
import sys

import klayout.db as db

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KLAYOUT_TECH = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.tech/klayout")
# The deck merges the two files so that the second one's values win
RULE_FILES = [os.path.join(KLAYOUT_TECH, "python/sg13g2_pycell_lib/sg13g2_tech_mod.json"),
              os.path.join(KLAYOUT_TECH, "tech/drc/rule_decks/sg13g2_tech_default.json")]

# Drawing layers, as the kit's deck reads them (layers_def.drc)
TOPMETAL2 = (134, 0)
IND = (27, 0)


class CheckError(Exception):
    pass


def rule_values(files):
    merged = {}
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"check could not run: kit rule file {path} not found")
        try:
            merged.update(json.load(open(path)).get("drc_rules", {}))
        except json.JSONDecodeError as error:
            raise CheckError(f"kit rule file {path} is unparsable: {error}")
    values = {}
    for key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr"):
        if key not in merged:
            raise CheckError(f"check could not run: rule value {key} not found in the kit's rule files")
        try:
            values[key] = float(merged[key])
        except (TypeError, ValueError):
            raise CheckError(f"rule value {key} is not a number: {merged[key]!r}")
    return values


def violations(layout, top, space, width, run):
    """Centres, in um, of the spaces under the limit beside a wide line."""
    cell = layout.cell(top)
    if cell is None:
        raise CheckError(f"top cell {top} not found in the layout")
    dbu = layout.dbu
    topmetal2 = db.Region(cell.begin_shapes_rec(layout.layer(*TOPMETAL2)))
    topmetal2.merge()
    if topmetal2.is_empty():
        raise CheckError(f"layout holds no TopMetal2 shape on {TOPMETAL2[0]}/{TOPMETAL2[1]} below {top}")
    inductor = db.Region(cell.begin_shapes_rec(layout.layer(*IND)))

    # Lines wider than the width limit: shrunk by half of it and grown back,
    # a line of exactly the limit vanishes
    half = round(width / 2 / dbu)
    wide = (topmetal2 - inductor).sized(-half).sized(half)
    wide_edges = wide.edges()

    pairs = topmetal2.space_check(round(space / dbu), False, db.Metrics.Euclidian, None,
                                  round(run / dbu) + 1, None)
    found = []
    for pair in pairs.each():
        on_wide = [not (db.Edges([edge]) & wide_edges).is_empty() for edge in (pair.first, pair.second)]
        if any(on_wide):
            box = pair.bbox()
            found.append(((box.left + box.right) / 2 * dbu, (box.bottom + box.top) / 2 * dbu))
    return sorted(found), wide.count()


parser = argparse.ArgumentParser()
parser.add_argument("--gds", default=os.path.join(ROOT, "build/flow/results/ihp-sg13g2/bologna/base/6_final.gds"))
parser.add_argument("--top", default="bologna")
parser.add_argument("--case", help="test case that builds a bad layout or changes the arguments")
arguments = parser.parse_args()

failures = []
try:
    case = runpy.run_path(arguments.case) if arguments.case else {}
    rule_files = RULE_FILES
    for key, value in case.get("arguments", {}).items():
        if key == "rule_files":
            rule_files = [os.path.join(ROOT, path) for path in value]
        else:
            setattr(arguments, key, os.path.join(ROOT, value) if key == "gds" else value)
    if "build" in case:
        arguments.gds = os.path.join(ROOT, "build/tm2-wide-space-case.gds")
        os.makedirs(os.path.dirname(arguments.gds), exist_ok=True)
        case["build"](arguments.gds)
        arguments.top = case["top"]
    elif arguments.case and "arguments" not in case:
        raise CheckError(f"case {arguments.case} gives no layout and no arguments")

    values = rule_values(rule_files)
    if not os.path.isfile(arguments.gds):
        raise CheckError(f"check could not run: {arguments.gds} not found")
    layout = db.Layout()
    layout.read(arguments.gds)
    found, wide_count = violations(layout, arguments.top, values["TM2_bR"], values["TM2_bR_w"], values["TM2_bR_cr"])
    print(f"{arguments.gds} ({arguments.top}): TM2.bR, space {values['TM2_bR']:g} um beside lines wider than "
          f"{values['TM2_bR_w']:g} um over more than {values['TM2_bR_cr']:g} um; "
          f"{wide_count} wide TopMetal2 shapes")
    if found:
        shown = ", ".join(f"({x:.2f}, {y:.2f})" for x, y in found[:6])
        failures.append(f"TM2.bR: {len(found)} markers at {shown}")
except CheckError as error:
    failures.append(str(error))
except Exception as error:
    failures.append(f"check could not run: {type(error).__name__}: {error}")

for item in failures:
    print(f"FAIL {item}")
if failures:
    print("TM2 WIDE SPACE FAIL")
    sys.exit(1)
print("TM2 WIDE SPACE PASS (no marker)")
