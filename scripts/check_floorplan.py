# =============================================================================
# check_floorplan.py
# Floorplan, pad ring and scan targets of the placed chip
# =============================================================================
#
# Run with: openroad -python -exit scripts/check_floorplan.py [options]

import argparse
import os
import re
import runpy
import sys

import odb

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
RESULTS = os.path.join(ROOT, "build/flow/results/ihp-sg13g2/bologna/base")

# -----------------------------------------------------------------------------
# Targets from the specification
# -----------------------------------------------------------------------------

UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 0.5
PADS = 67
CHANNEL_MIN = 40.0
CHANNEL_MAX = 250.0
PAD_GAP_MIN = 1.0
ROUTING_LAYERS = ("Metal2", "Metal5")
MACRO = "RM_IHPSG13_2P_512x32_c2_bm_bist"
PLAIN_FLOPS = 2


def bus(name, high):
    return [f"{name}[{bit}]" for bit in range(high, -1, -1)]


# Signals of each side in their order along it (west and east from south to
# north, south and north from west to east), and the supply pads of each side
SIDES = {
    "west": bus("lane1_data", 3) + ["lane1_frame"] + bus("lane0_data", 3) + ["lane0_frame"],
    "south": bus("lane2_data", 3) + ["lane2_frame"] + bus("lane3_data", 3) + ["lane3_frame"],
    "east": bus("host_data", 15) + ["host_valid", "host_sof", "host_ready"],
    "north": ["core_clk", "board_clk", "rst_n", "spi_sck", "spi_cs_n", "spi_mosi",
              "spi_miso", "test_mode", "scan_enable", "bist_mode"],
}
SUPPLIES = {
    "west": {"Vdd": 1, "Vss": 1, "IOVdd": 1, "IOVss": 1},
    "south": {"Vdd": 1, "Vss": 1, "IOVdd": 1, "IOVss": 1},
    "east": {"Vdd": 1, "Vss": 1, "IOVdd": 2, "IOVss": 2},
    "north": {"Vdd": 2, "Vss": 2},
}

# -----------------------------------------------------------------------------
# Common functions
# -----------------------------------------------------------------------------

failures = []
passes = []
notes = []


def check(item, ok, detail=""):
    if ok:
        passes.append(item)
    else:
        failures.append(f"{item}: {detail}")


def load(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"{path} not found")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    return db.getChip().getBlock()


def settings(path):
    """Assignments of a make file, with continuation lines joined."""
    if not os.path.isfile(path):
        raise FileNotFoundError(f"{path} not found")
    text = open(path).read().replace("\\\n", " ")
    values = {}
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).split("#")[0].strip()
    return values


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def overlaps(a, b):
    return (a.xMin() < b.xMax() and b.xMin() < a.xMax()
            and a.yMin() < b.yMax() and b.yMin() < a.yMax())


def is_flop(master):
    return re.match(r"sg13g2_s?df", master.getName()) is not None


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def check_settings(config, fastroute):
    values = settings(config)
    check("starting utilization setting", values.get("STARTING_UTILIZATION") == str(int(UTILIZATION)),
          f"STARTING_UTILIZATION is {values.get('STARTING_UTILIZATION')}")
    layers = (values.get("MIN_ROUTING_LAYER"), values.get("MAX_ROUTING_LAYER"))
    check("routing layers setting", layers == ROUTING_LAYERS, f"config gives {layers}")
    if not os.path.isfile(fastroute):
        raise FileNotFoundError(f"{fastroute} not found")
    text = open(fastroute).read()
    match = re.search(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", text)
    check("global routing layers", match is not None and match.groups() == ROUTING_LAYERS,
          "set_routing_layers -signal is not Metal2-Metal5")


def check_utilization(block):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isCore():
            used += area(block, master)
    percent = 100.0 * used / core_area
    check("starting utilization", abs(percent - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"{percent:.2f} % of the core, target {UTILIZATION} %")
    return percent


def macros_of(block):
    found = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name = inst.getName().replace("\\", "")
        match = (re.search(r"\[(?P<index>\d+)\]\W*u_(?P<kind>lane|output)_buffer", name)
                 or re.search(r"u_(?P<kind>lane|output)_buffer\W*(?P<index>\d+)", name))
        if match is None:
            failures.append(f"macro {name}: not a lane or output buffer")
            continue
        found[match.group("kind") + match.group("index")] = inst
    return found


def check_macros(block):
    macros = macros_of(block)
    check("six buffer macros", sorted(macros) == ["lane0", "lane1", "lane2", "lane3", "output0", "output1"]
          and all(m.getMaster().getName() == MACRO for m in macros.values()),
          f"found {sorted(macros)}")
    for key, inst in sorted(macros.items()):
        check(f"{key} orientation", inst.getOrient() in ("R0", "MX"), inst.getOrient())

    # Face-to-face pairs, R0 over MX
    for upper, lower in (("lane0", "lane1"), ("lane2", "lane3"), ("output0", "output1")):
        if upper not in macros or lower not in macros:
            continue
        a, b = macros[upper].getBBox(), macros[lower].getBBox()
        check(f"{upper}/{lower} pair", macros[upper].getOrient() == "R0" and macros[lower].getOrient() == "MX"
              and a.xMin() == b.xMin() and a.yMin() > b.yMax(),
              "not R0 directly over MX")

    # Lane buffers in the west column, output buffers east of it
    if all(k in macros for k in ("lane0", "lane2", "output0")):
        core = block.getCoreArea()
        west = {macros[k].getBBox().xMin() for k in ("lane0", "lane1", "lane2", "lane3")}
        check("lane buffer column", len(west) == 1 and microns(block, min(west) - core.xMin()) < CHANNEL_MAX,
              "lane buffers are not one column at the west edge")
        check("output buffers east", macros["output0"].getBBox().xMin() > macros["lane0"].getBBox().xMin()
              and macros["output0"].getBBox().xMax() > (core.xMin() + core.xMax()) // 2,
              "output buffer pair is not on the east side")
    return macros


def check_channels(block, macros, keep_out):
    core = block.getCoreArea()
    insts = list(macros.values())
    blockages = list(block.getBlockages())
    hard = [b.getBBox() for b in blockages if not b.isSoft()]
    soft = [b.getBBox() for b in blockages if b.isSoft()]
    grow = int(round(keep_out * block.getDbUnitsPerMicron()))

    for inst in insts:
        box = inst.getBBox()
        name = inst.getName()
        # Keep-out: a hard blockage covers the macro and its margin
        want = (max(core.xMin(), box.xMin() - grow), max(core.yMin(), box.yMin() - grow),
                min(core.xMax(), box.xMax() + grow), min(core.yMax(), box.yMax() + grow))
        covered = any(h.xMin() <= want[0] and h.yMin() <= want[1] and h.xMax() >= want[2]
                      and h.yMax() >= want[3] for h in hard)
        check(f"keep-out of {name}", covered, f"no hard blockage {keep_out} um around it")
        # Each side is flush with the core edge or a channel away from it
        for gap in (box.xMin() - core.xMin(), core.xMax() - box.xMax(),
                    box.yMin() - core.yMin(), core.yMax() - box.yMax()):
            gap = microns(block, gap)
            if 0 < gap < CHANNEL_MIN:
                failures.append(f"channel at core edge: {name} is {gap:.2f} um from the edge")

    channels = 0
    for i, first in enumerate(insts):
        for second in insts[i + 1:]:
            a, b = first.getBBox(), second.getBBox()
            if min(a.xMax(), b.xMax()) > max(a.xMin(), b.xMin()):
                x0, x1 = max(a.xMin(), b.xMin()), min(a.xMax(), b.xMax())
                y0, y1 = min(a.yMax(), b.yMax()), max(a.yMin(), b.yMin())
                ends = [odb.Rect(x0, y0, x0 + 1, y1), odb.Rect(x1 - 1, y0, x1, y1)]
                gap = microns(block, y1 - y0)
            elif min(a.yMax(), b.yMax()) > max(a.yMin(), b.yMin()):
                y0, y1 = max(a.yMin(), b.yMin()), min(a.yMax(), b.yMax())
                x0, x1 = min(a.xMax(), b.xMax()), max(a.xMin(), b.xMin())
                ends = [odb.Rect(x0, y0, x1, y0 + 1), odb.Rect(x0, y1 - 1, x1, y1)]
                gap = microns(block, x1 - x0)
            else:
                continue
            if gap > CHANNEL_MAX:
                continue
            channels += 1
            pair = f"{first.getName()} and {second.getName()}"
            check(f"channel {pair}", gap >= CHANNEL_MIN, f"{gap:.2f} um wide")
            check(f"channel mouths {pair}", all(any(overlaps(end, s) for s in soft) for end in ends),
                  "an end has no soft blockage")
    check("channels found", channels >= 3, f"{channels} channels between macros")


def pad_side(block, inst):
    die = block.getDieArea()
    box = inst.getBBox()
    distance = {
        "west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax(),
    }
    return min(distance, key=distance.get)


def check_pads(block):
    pads = [i for i in block.getInsts()
            if i.getMaster().isPad() and i.getMaster().getName().startswith("sg13g2_IOPad")]
    check("pad count", len(pads) == PADS, f"{len(pads)} pads")
    check("pads placed", all(p.isPlaced() for p in pads), "a pad is not placed")

    port_of = {}
    for pad in pads:
        term = pad.findITerm("pad")
        if term is not None and term.getNet() is not None:
            for bterm in term.getNet().getBTerms():
                port_of[pad.getName()] = bterm.getName()

    for side, signals in SIDES.items():
        on_side = sorted((p for p in pads if pad_side(block, p) == side),
                         key=lambda p: p.getBBox().xMin() if side in ("south", "north") else p.getBBox().yMin())
        names = [port_of[p.getName()] for p in on_side if p.getName() in port_of]
        check(f"{side} signals", names == signals, f"found {names}")
        supplies = {}
        for pad in on_side:
            kind = pad.getMaster().getName().replace("sg13g2_IOPad", "")
            if kind in ("Vdd", "Vss", "IOVdd", "IOVss"):
                supplies[kind] = supplies.get(kind, 0) + 1
        check(f"{side} supplies", supplies == SUPPLIES[side], f"found {supplies}")
        count = len(signals) + sum(SUPPLIES[side].values())
        check(f"{side} pad count", len(on_side) == count, f"{len(on_side)} pads, want {count}")

        # VDD and IOVDD pads break the kit's rules where they abut a pad
        for left, right in zip(on_side, on_side[1:]):
            a, b = left.getBBox(), right.getBBox()
            gap = microns(block, (b.xMin() - a.xMax()) if side in ("south", "north") else (b.yMin() - a.yMax()))
            if gap < PAD_GAP_MIN:
                failures.append(f"{side} pad gap: {left.getName()} and {right.getName()} are {gap:.2f} um apart")


def check_scan(block):
    flops = [i for i in block.getInsts() if is_flop(i.getMaster())]
    plain = [i.getName() for i in flops if not i.getMaster().getName().startswith("sg13g2_sdf")]
    check("scan flip-flops", len(flops) > 0 and len(plain) == PLAIN_FLOPS
          and all("u_clock_control" in name and "phase" in name for name in plain),
          f"{len(plain)} plain flip-flops of {len(flops)}: {plain[:4]}")


def check_placed(block, macros, keep_out, legal):
    unplaced = [i.getName() for i in block.getInsts() if not i.isPlaced()]
    check("no unplaced instance", not unplaced, f"{len(unplaced)} unplaced, first {unplaced[:3]}")

    # Global placement still lets cells overlap macros, so the keep-outs are
    # judged only once the cells are legalized.
    if not legal:
        notes.append("cells in macro keep-outs are judged on a legalized database (--legal)")
        return
    grow = int(round(keep_out * block.getDbUnitsPerMicron()))
    inside = []
    for inst in block.getInsts():
        if not inst.getMaster().isCore():
            continue
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        for macro in macros.values():
            m = macro.getBBox()
            if m.xMin() - grow < x < m.xMax() + grow and m.yMin() - grow < y < m.yMax() + grow:
                inside.append(inst.getName())
                break
    check("cells outside macro keep-outs", not inside, f"{len(inside)} cells, first {inside[:3]}")



# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--floorplan", default=os.path.join(RESULTS, "2_floorplan.odb"))
parser.add_argument("--placed", default=os.path.join(RESULTS, "3_3_place_gp.odb"))
parser.add_argument("--config", default=os.path.join(ROOT, "flow/config.mk"))
parser.add_argument("--fastroute", default=os.path.join(ROOT, "flow/fastroute.tcl"))
parser.add_argument("--legal", action="store_true", help="the placed database is legalized")
parser.add_argument("--case", help="test case that spoils one input before the checks")
arguments = parser.parse_args(sys.argv[1:])

try:
    case = runpy.run_path(arguments.case) if arguments.case else {}
    for key, value in case.get("arguments", {}).items():
        setattr(arguments, key, os.path.join(ROOT, value))

    check_settings(arguments.config, arguments.fastroute)
    keep_out = float(settings(arguments.config).get("MACRO_PLACE_HALO", "0").split()[0])

    floorplan = load(arguments.floorplan)
    placed = load(arguments.placed)
    if "spoil" in case:
        case["spoil"](floorplan, placed)

    percent = check_utilization(floorplan)
    macros = check_macros(placed)
    check_channels(placed, macros, keep_out)
    check_pads(placed)
    check_scan(placed)
    check_placed(placed, macros, keep_out, arguments.legal)
except Exception as error:
    failures.append(f"check could not run: {error}")

for item in passes:
    print(f"PASS {item}")
for item in notes:
    print(f"NOTE {item}")
for item in failures:
    print(f"FAIL {item}")
if failures:
    print(f"FLOORPLAN CHECK FAIL ({len(failures)} of {len(passes) + len(failures)})")
    sys.exit(1)
print(f"FLOORPLAN CHECK PASS ({len(passes)} checks)")
