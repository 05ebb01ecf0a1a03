# =============================================================================
# check_hold_share.py
# Hold buffer area against standard cell area
# =============================================================================
#
# Run with: openroad -python -exit scripts/check_hold_share.py [options]

import argparse
import collections
import os
import re
import runpy
import sys

import odb

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
RESULTS = os.path.join(ROOT, "build/flow/results/ihp-sg13g2/bologna/base")

LIMIT_PERCENT = 8.0

# -----------------------------------------------------------------------------
# Cells that exist only for hold
# -----------------------------------------------------------------------------

# The timing repair names its hold buffers holdN. The delay chains of the
# clock tree stage carry the names given to insert_buffer, which appends a
# number of its own.
HOLD_KINDS = [
    ("hold repair",           re.compile(r"hold\d+$")),
    ("scan_enable pad delay", re.compile(r"scan_enable_delay_\d+$")),
    ("scan enable gate delay", re.compile(r"scan_enable_gate_delay_\d+$")),
    ("rst_n pad delay",       re.compile(r"rst_n_delay_\d+$")),
    ("scan-out delay",        re.compile(r"scan_out_delay_\d+_\d+$")),
    ("host_valid pad delay",  re.compile(r"host_valid_delay_\d+$")),
]

# Delay cells that balance the clock branches belong to the tree
CLOCK_DELAY = re.compile(r"(group\d|phase\d|macro|lanes01_mux|lanes23_mux|spi_mux|host_mux|lanes01_board|lanes23_board"
                         r"|host_board|read\d|read_bist\d)_(delay|leaf)_\d+$")
DELAY_MASTER = re.compile(r"sg13g2_dlygate")


def area(master):
    return master.getWidth() * master.getHeight()


def is_standard_cell(master):
    """Core cells that carry logic. Fill, antenna diodes, pads, bond pads
    and macros are left out."""
    if master.isFiller() or master.isPad() or master.isBlock() or master.isCover():
        return False
    return master.getType() == "CORE"


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--database", default=os.path.join(RESULTS, "6_final.odb"))
parser.add_argument("--case", help="test case that spoils the database before the count")
arguments = parser.parse_args(sys.argv[1:])

failures = []
try:
    case = runpy.run_path(arguments.case) if arguments.case else {}
    for key, value in case.get("arguments", {}).items():
        setattr(arguments, key, os.path.join(ROOT, value))

    if not os.path.isfile(arguments.database):
        raise FileNotFoundError(f"{arguments.database} not found")
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise RuntimeError(f"{arguments.database} holds no design")
    block = db.getChip().getBlock()
    if "spoil" in case:
        case["spoil"](block)
    micron = block.getDbUnitsPerMicron() ** 2

    # Sort every standard cell
    counts = collections.Counter()
    areas = collections.Counter()
    cell_area = 0
    macro_area = 0
    unclassified = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macro_area += area(master)
        if not is_standard_cell(master):
            continue
        cell_area += area(master)
        name = inst.getName()
        kind = next((k for k, pattern in HOLD_KINDS if pattern.match(name)), None)
        if kind is not None:
            counts[kind] += 1
            areas[kind] += area(master)
        elif DELAY_MASTER.match(master.getName()) and not CLOCK_DELAY.match(name):
            unclassified.append(f"{name} ({master.getName()})")

    # Report
    hold_count = sum(counts.values())
    hold_area = sum(areas.values())
    share = 100.0 * hold_area / cell_area if cell_area else float("inf")

    print(f"{'kind':<24} {'cells':>7} {'area um2':>12}")
    for kind, _ in HOLD_KINDS:
        print(f"{kind:<24} {counts[kind]:>7} {areas[kind] / micron:>12.1f}")
    print(f"{'hold cells':<24} {hold_count:>7} {hold_area / micron:>12.1f}")
    print(f"{'standard cell area':<24} {'':>7} {cell_area / micron:>12.1f}")
    print(f"{'macro area (left out)':<24} {'':>7} {macro_area / micron:>12.1f}")
    print(f"{'hold share':<24} {'':>7} {share:>11.2f} %   limit {LIMIT_PERCENT:.1f} %")
    print(f"{'with macros, not judged':<24} {'':>7} {100.0 * hold_area / (cell_area + macro_area):>11.2f} %")

    # A chain that the clock tree stage always inserts and that is not found
    # means the names changed, and the count would miss it.
    missing = [kind for kind, _ in HOLD_KINDS[1:] if counts[kind] == 0]
    if missing:
        failures.append(f"no cells found for {', '.join(missing)}")
    if unclassified:
        failures.append(f"{len(unclassified)} unclassified delay cells: {', '.join(unclassified[:3])}")
    if cell_area == 0:
        failures.append("no standard cells found")
    elif share >= LIMIT_PERCENT:
        failures.append(f"hold share {share:.2f} % is not under {LIMIT_PERCENT:.1f} %")
except Exception as error:
    failures.append(f"check could not run: {error}")

for item in failures:
    print(f"FAIL {item}")
if failures:
    print("HOLD SHARE FAIL")
    sys.exit(1)
print(f"HOLD SHARE PASS ({share:.2f} % of standard cell area, limit {LIMIT_PERCENT:.1f} %)")
