# =============================================================================
# check_spares.py
# Spare cell clusters against the spare table
# =============================================================================
#
# Run with: openroad -python -exit scripts/check_spares.py [options]

import argparse
import collections
import math
import os
import re
import runpy
import sys

import odb

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
RESULTS = os.path.join(ROOT, "build/eco2/flow/results/ihp-sg13g2/bologna/base")

# -----------------------------------------------------------------------------
# Spare plan of release 1.2
# -----------------------------------------------------------------------------

# Tie fanout is the standard-cell Liberty's default_max_fanout, and the
# release area is release 1.1's standard-cell area in um2
REACH             = 150.0
TIE_FANOUT        = 8
RELEASE_AREA      = 453355.0
PLACE_TOLERANCE   = 0.01
SUMMARY_TOLERANCE = 0.1

MIX = {
    "flop":  ("sg13g2_sdfrbpq_1", 1),
    "mux2":  ("sg13g2_mux2_1",    1),
    "xor2":  ("sg13g2_xor2_1",    1),
    "aoi21": ("sg13g2_a21oi_1",   1),
    "oai21": ("sg13g2_o21ai_1",   1),
    "nand2": ("sg13g2_nand2_1",   2),
    "nor2":  ("sg13g2_nor2_1",    2),
    "buf":   ("sg13g2_buf_2",     1),
    "inv":   ("sg13g2_inv_1",     2),
    "tielo": ("sg13g2_tielo",     2),
    "tiehi": ("sg13g2_tiehi",     1),
}
TIE_KINDS = ("tielo", "tiehi")
TIE_NET = {("tielo", 0): 0, ("tielo", 1): 1, ("tiehi", 0): 2}
FLOP_LINKS = ("CLK", "RESET_B", "SCE", "SCD")

# The layout's repair round may buffer a link net after the plan, and its
# antenna rounds add diodes to spare nets, so both pass and nothing else does
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
DIODE  = "sg13g2_antennanp"

SECTIONS = ("summary", "clusters", "cells")
SUMMARY_KEYS = {"clusters": int, "cells": int, "area_um2": float, "reach_um": float}
SPARE_NAME = re.compile(r"spare_(\d\d)_(" + "|".join(MIX) + r")_(\d+)$")
DESIGN_FLOP = re.compile(r"sg13g2_s?dfr")
ORIENTS = {"R0", "R90", "R180", "R270", "MX", "MY", "MXR90", "MYR90"}
NUMBER = r"-?\d+(?:\.\d+)?"

# -----------------------------------------------------------------------------
# Common functions
# -----------------------------------------------------------------------------

failures = []
notes = []
buffered = {}


def fail(text):
    failures.append(text)


def clean(name):
    return name.replace("\\", "")


def first_few(items, count=3):
    items = list(items)
    return ", ".join(str(i) for i in items[:count]) + (f" and {len(items) - count} more" if len(items) > count else "")


def load(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"{path} not found")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    return db.getChip().getBlock()


def centre(inst, dbu):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2.0 / dbu, (box.yMin() + box.yMax()) / 2.0 / dbu)


def pin_name(iterm):
    return f"{clean(iterm.getInst().getName())}/{iterm.getMTerm().getName()}"


def drivers(net):
    found = [pin_name(i) for i in net.getITerms() if i.isOutputSignal()]
    found += [b.getName() for b in net.getBTerms() if b.getIoType() == "INPUT"]
    return found


def is_diode(iterm):
    return iterm.getInst().getMaster().getName() == DIODE


def loads(net):
    return [i for i in net.getITerms() if i.isInputSignal() and not is_diode(i)]


def buffer_chain(net, planned):
    """Buffers between the planned net and net, from net upwards, or None
    and the reason that the walk stopped."""
    chain = []
    seen = set()
    while clean(net.getName()) != planned:
        here = clean(net.getName())
        seen.add(here)
        sources = [i for i in net.getITerms() if i.isOutputSignal()]
        if len(sources) != 1 or net.getBTerms():
            return None, f"{here} is driven by {first_few(drivers(net)) or 'nothing'}, not by one buffer"
        inst = sources[0].getInst()
        inputs = [i for i in inst.getITerms() if i.isInputSignal()]
        stop = f"{clean(inst.getName())} ({inst.getMaster().getName()})"
        if not BUFFER.match(inst.getMaster().getName()) or len(inputs) != 1:
            if not chain:
                return None, f"{here} is driven by {stop}, not by a buffer"
            return None, f"its buffer chain {first_few(chain)} starts from {here}, driven by {stop}, not from {planned}"
        chain.append(clean(inst.getName()))
        net = inputs[0].getNet()
        if net is None or clean(net.getName()) in seen:
            return None, f"buffer {chain[-1]} has {'no input net' if net is None else 'its input on a loop'}"
    return chain, None


# -----------------------------------------------------------------------------
# Spare table
# -----------------------------------------------------------------------------

def read_table(text):
    """Summary, cluster centres and cell rows. Every line that does not
    parse is a failure of its own, and reading goes on past it."""
    table = {"summary": {}, "clusters": {}, "cells": []}
    seen = set()
    section = None
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.split("#", 1)[0].strip()
        if not stripped:
            continue
        match = re.fullmatch(r"\[(.+)\]", stripped)
        if match:
            section = match.group(1)
            if section not in SECTIONS:
                fail(f"line {number} not understood: unknown section [{section}]")
            elif section in seen:
                fail(f"line {number} not understood: section [{section}] appears twice")
            seen.add(section)
            continue
        fields = stripped.split()
        if section == "summary" and read_summary(table, fields):
            continue
        if section == "clusters" and read_cluster(table, fields):
            continue
        if section == "cells" and read_cell(table, fields, number):
            continue
        fail(f"line {number} not understood: {stripped}")

    for name in SECTIONS:
        if not table[name]:
            fail(f"section [{name}] missing or empty")
    for key in SUMMARY_KEYS:
        if table["summary"] and key not in table["summary"]:
            fail(f"summary lacks {key}")
    return table


def read_summary(table, fields):
    if len(fields) != 2 or fields[0] not in SUMMARY_KEYS or fields[0] in table["summary"]:
        return False
    kind = SUMMARY_KEYS[fields[0]]
    if not re.fullmatch(r"\d+" if kind is int else NUMBER, fields[1]):
        return False
    table["summary"][fields[0]] = kind(fields[1])
    return True


def read_cluster(table, fields):
    if len(fields) != 3 or not re.fullmatch(r"\d\d", fields[0]) \
            or not all(re.fullmatch(NUMBER, f) for f in fields[1:]):
        return False
    number = int(fields[0])
    if number in table["clusters"]:
        return False
    table["clusters"][number] = (float(fields[1]), float(fields[2]))
    return True


def read_cell(table, fields, line):
    if len(fields) < 7 or not re.fullmatch(r"\d\d", fields[0]):
        return False
    match = SPARE_NAME.match(fields[1])
    if match is None or match.group(1) != fields[0]:
        return False
    if not all(re.fullmatch(NUMBER, f) for f in fields[3:5]) or fields[5] not in ORIENTS:
        return False
    if not re.fullmatch(r"-|\d", fields[6]):
        return False
    inputs = {}
    for token in fields[7:]:
        pin, equals, net = token.partition("=")
        if not equals or not pin or not net or pin in inputs:
            return False
        inputs[pin] = net
    table["cells"].append({"line": line, "cluster": int(fields[0]), "name": fields[1],
                           "kind": match.group(2), "index": int(match.group(3)), "master": fields[2],
                           "x": float(fields[3]), "y": float(fields[4]), "orient": fields[5],
                           "group": None if fields[6] == "-" else int(fields[6]), "inputs": inputs})
    return True


def check_rows(table):
    summary = table["summary"]
    rows = table["cells"]
    numbers = {row["cluster"] for row in rows}
    if summary.get("clusters") != len(table["clusters"]):
        fail(f"summary gives {summary.get('clusters')} clusters, [clusters] lists {len(table['clusters'])}")
    if set(table["clusters"]) != numbers:
        fail(f"clusters {first_few(sorted(numbers ^ set(table['clusters'])))} not in both [clusters] and [cells]")
    if summary.get("cells") != len(rows):
        fail(f"summary gives {summary.get('cells')} cells, [cells] lists {len(rows)}")

    names = collections.Counter(row["name"] for row in rows)
    twice = sorted(name for name, count in names.items() if count > 1)
    if twice:
        fail(f"{len(twice)} cells listed more than once: {first_few(twice)}")
    for row in rows:
        if (row["kind"] == "flop") != (row["group"] is not None):
            fail(f"{row['name']} on line {row['line']} has group {row['group']}")


# -----------------------------------------------------------------------------
# Cells against the database
# -----------------------------------------------------------------------------

def check_cells(block, table, dbu):
    spares = {}
    for inst in block.getInsts():
        if inst.getName().startswith("spare_"):
            spares[inst.getName()] = inst

    listed = set()
    for row in table["cells"]:
        listed.add(row["name"])
        inst = spares.get(row["name"])
        if inst is None:
            fail(f"{row['name']} is listed but not in the database")
            continue
        if inst.getMaster().getName() != row["master"]:
            fail(f"{row['name']} is {inst.getMaster().getName()}, the table gives {row['master']}")
        x, y = (value / dbu for value in inst.getLocation())
        if abs(x - row["x"]) >= PLACE_TOLERANCE or abs(y - row["y"]) >= PLACE_TOLERANCE:
            fail(f"{row['name']} placed at ({x:.2f}, {y:.2f}), the table gives ({row['x']:.2f}, {row['y']:.2f})")
        if inst.getOrient() != row["orient"]:
            fail(f"{row['name']} orientation {inst.getOrient()}, the table gives {row['orient']}")
        if not inst.isPlaced():
            fail(f"{row['name']} is not placed")
        if not inst.isDoNotTouch():
            fail(f"{row['name']} is not dont_touch")
        for pin, net_name in row["inputs"].items():
            iterm = inst.findITerm(pin)
            net = iterm.getNet() if iterm is not None else None
            found = clean(net.getName()) if net is not None else "nothing"
            if found == net_name:
                continue
            if row["kind"] != "flop" or pin not in FLOP_LINKS or net is None:
                fail(f"{row['name']}/{pin} is on {found}, the table gives {net_name}")
                continue
            chain, reason = buffer_chain(net, net_name)
            if chain is None:
                fail(f"{row['name']}/{pin} is on {found}, the table gives {net_name}, and {reason}")
            else:
                buffered[f"{row['name']}/{pin}"] = chain

    extra = sorted(set(spares) - listed)
    if extra:
        fail(f"instances named spare_* but not in the table: {first_few(extra)}")
    return spares


def cluster_members(spares):
    clusters = collections.defaultdict(list)
    for name, inst in sorted(spares.items()):
        match = SPARE_NAME.match(name)
        if match is None:
            fail(f"{name} is not named spare_NN_KIND_K")
            continue
        clusters[int(match.group(1))].append((match.group(2), int(match.group(3)), inst))
    return clusters


def check_mix(clusters, table):
    for number, members in sorted(clusters.items()):
        indices = collections.defaultdict(list)
        for kind, index, inst in members:
            indices[kind].append(index)
            if inst.getMaster().getName() != MIX[kind][0]:
                fail(f"{inst.getName()} is {inst.getMaster().getName()}, a {kind} spare must be {MIX[kind][0]}")
        for kind, (_, count) in MIX.items():
            if len(indices[kind]) != count:
                fail(f"cluster {number:02d} has {len(indices[kind])} {kind} of {count}")
            elif sorted(indices[kind]) != list(range(count)):
                fail(f"cluster {number:02d} numbers its {kind} cells {sorted(indices[kind])}")
    if len(clusters) != table["summary"].get("clusters"):
        fail(f"{len(clusters)} clusters in the database, the summary gives {table['summary'].get('clusters')}")


def cluster_centres(clusters, table, dbu):
    centres = {}
    for number, members in clusters.items():
        points = [centre(inst, dbu) for _, _, inst in members]
        centres[number] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        listed = table["clusters"].get(number)
        if listed is None:
            continue
        x, y = centres[number]
        if abs(x - listed[0]) >= PLACE_TOLERANCE or abs(y - listed[1]) >= PLACE_TOLERANCE:
            fail(f"cluster {number:02d} centre is ({x:.2f}, {y:.2f}), the table gives ({listed[0]:.2f}, {listed[1]:.2f})")
    return centres


# -----------------------------------------------------------------------------
# Reach of the clusters
# -----------------------------------------------------------------------------

def check_reach(block, centres, table, dbu):
    flops = [inst for inst in block.getInsts()
             if DESIGN_FLOP.match(inst.getMaster().getName()) and not inst.getName().startswith("spare_")]
    if not flops:
        fail("no flip-flops of the design found")
        return None
    if not centres:
        fail("no cluster to reach the flip-flops from")
        return None

    worst = (-1.0, None, None)
    beyond = 0
    for flop in flops:
        point = centre(flop, dbu)
        distance, number = min((math.hypot(point[0] - c[0], point[1] - c[1]), n) for n, c in centres.items())
        if distance > REACH:
            beyond += 1
        if distance > worst[0]:
            worst = (distance, clean(flop.getName()), number)
    if beyond:
        fail(f"{beyond} of {len(flops)} flip-flops lie beyond {REACH:.0f} um of every cluster centre, "
             f"the worst {worst[0]:.1f} um at {worst[1]}")
    listed = table["summary"].get("reach_um")
    if listed is not None and abs(listed - worst[0]) > SUMMARY_TOLERANCE:
        fail(f"summary gives a reach of {listed:.1f} um, the database {worst[0]:.1f} um")
    return worst + (len(flops),)


# -----------------------------------------------------------------------------
# Tie nets, open outputs and the spare flip-flops' links
# -----------------------------------------------------------------------------

def tie_source(net, number, spares):
    """Name of the tie cell of cluster number that alone drives net, or None."""
    if net is None:
        return None
    outputs = [i for i in net.getITerms() if i.isOutputSignal()]
    if len(outputs) != 1 or net.getBTerms():
        return None
    name = outputs[0].getInst().getName()
    match = SPARE_NAME.match(name)
    if name not in spares or match is None or match.group(2) not in TIE_KINDS or int(match.group(1)) != number:
        return None
    return name


def check_ties(clusters, spares):
    tie_loads = {}
    for number, members in sorted(clusters.items()):
        for kind, index, inst in members:
            name = inst.getName()
            if kind in TIE_KINDS:
                check_tie_cell(number, kind, index, inst, tie_loads)
                continue
            for iterm in inst.getITerms():
                pin = iterm.getMTerm().getName()
                if iterm.isInputSignal() and not (kind == "flop" and pin in FLOP_LINKS):
                    net = iterm.getNet()
                    if tie_source(net, number, spares) is None:
                        found = f"{clean(net.getName())} driven by {first_few(drivers(net)) or 'nothing'}" \
                            if net is not None else "no net"
                        fail(f"{name}/{pin} is not held by a tie cell of cluster {number:02d} ({found})")
                elif iterm.isOutputSignal():
                    if kind == "flop":
                        check_scan_link(number, iterm)
                    else:
                        check_open_output(iterm)
            if kind == "flop":
                check_flop_links(inst)
    return tie_loads


def check_tie_cell(number, kind, index, inst, tie_loads):
    outputs = [i for i in inst.getITerms() if i.isOutputSignal()]
    net = outputs[0].getNet() if outputs else None
    expected = f"spare_{number:02d}_tie_{TIE_NET.get((kind, index))}"
    if net is None:
        fail(f"{inst.getName()} drives no net, the plan gives {expected}")
        return
    if clean(net.getName()) != expected:
        fail(f"{inst.getName()} drives {clean(net.getName())}, the plan gives {expected}")
    if not net.isDoNotTouch():
        fail(f"tie net {clean(net.getName())} is not dont_touch")

    held = loads(net)
    tie_loads[clean(net.getName())] = len(held)
    if len(held) > TIE_FANOUT:
        fail(f"tie net {clean(net.getName())} has {len(held)} loads, over {TIE_FANOUT}")
    prefix = f"spare_{number:02d}_"
    foreign = [pin_name(i) for i in held if not i.getInst().getName().startswith(prefix)]
    if foreign:
        fail(f"tie net {clean(net.getName())} also holds {first_few(foreign)} outside its cluster")


def check_open_output(iterm):
    net = iterm.getNet()
    if net is None:
        return
    reached = [pin_name(i) for i in net.getITerms() if i != iterm and not is_diode(i)]
    reached += [b.getName() for b in net.getBTerms()]
    if reached:
        fail(f"spare output {pin_name(iterm)} drives {first_few(reached)} on {clean(net.getName())}")


def check_scan_link(number, iterm):
    net = iterm.getNet()
    expected = f"spare_{number:02d}_scan"
    if net is None:
        fail(f"{pin_name(iterm)} drives no net, the plan gives {expected}")
        return
    if clean(net.getName()) != expected:
        fail(f"{pin_name(iterm)} is on {clean(net.getName())}, the plan gives {expected}")
    reached = [i for i in net.getITerms() if i != iterm and not is_diode(i)]
    scan_inputs = [i for i in reached if i.isInputSignal() and i.getMTerm().getName() == "SCD"]
    if len(scan_inputs) != 1 or len(reached) != 1 or net.getBTerms():
        pins = [pin_name(i) for i in reached] + [b.getName() for b in net.getBTerms()]
        fail(f"{pin_name(iterm)} drives {first_few(pins) or 'nothing'}, not exactly one SCD pin")


def check_flop_links(inst):
    for pin in FLOP_LINKS:
        iterm = inst.findITerm(pin)
        net = iterm.getNet() if iterm is not None else None
        if net is None:
            fail(f"{inst.getName()}/{pin} is not connected")
        elif not drivers(net):
            fail(f"{inst.getName()}/{pin} is on {clean(net.getName())}, which has no driver")

    # A reset held high by a design flip-flop's own tie cell passes, but is
    # noted, because such a spare flip-flop is never reset
    net = inst.findITerm("RESET_B").getNet()
    if net is not None:
        sources = [i for i in net.getITerms() if i.isOutputSignal()]
        if sources and sources[0].getInst().getMaster().getName().startswith("sg13g2_tie"):
            notes.append(inst.getName())


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--database", default=os.path.join(RESULTS, "6_final.odb"))
parser.add_argument("--spares", default=os.path.join(ROOT, "eco/bologna-eco2.spares"))
parser.add_argument("--case", help="test case that spoils the inputs before the checks")
arguments = parser.parse_args(sys.argv[1:])

report = []
try:
    case = runpy.run_path(arguments.case) if arguments.case else {}
    for key, value in case.get("arguments", {}).items():
        setattr(arguments, key, os.path.join(ROOT, value))

    if not os.path.isfile(arguments.spares):
        raise FileNotFoundError(f"{arguments.spares} not found")
    text = open(arguments.spares).read()
    block = load(arguments.database)
    dbu = block.getDbUnitsPerMicron()
    if "spoil_text" in case:
        text = case["spoil_text"](text)
    table = read_table(text)
    if "spoil" in case:
        case["spoil"](block, table)

    # Table
    check_rows(table)
    report.append(("spare table", f"{len(table['clusters'])} clusters, {len(table['cells'])} cells"))

    # Cells, mix and centres
    spares = check_cells(block, table, dbu)
    clusters = cluster_members(spares)
    check_mix(clusters, table)
    centres = cluster_centres(clusters, table, dbu)
    report.append(("database", f"{len(clusters)} clusters, {len(spares)} cells named spare_*"))

    # Reach
    worst = check_reach(block, centres, table, dbu)
    if worst is not None:
        distance, flop, number, count = worst
        report.append(("worst reach", f"{distance:.1f} um, limit {REACH:.0f} um, over {count} flip-flops"))
        report.append(("farthest flip-flop", f"{flop}, nearest cluster {number:02d}"))

    # Ties and links
    tie_loads = check_ties(clusters, spares)
    if tie_loads:
        spread = collections.Counter(tie_loads.values())
        shares = ", ".join(f"{spread[k]} at {k}" for k in sorted(spread))
        report.append(("tie loads", f"{min(spread)} to {max(spread)} per net, limit {TIE_FANOUT} "
                                    f"({shares} of {len(tie_loads)} nets)"))

    # Repair buffers and diodes
    if buffered:
        depths = [len(chain) for chain in buffered.values()]
        pins = collections.Counter(name.split("/")[1] for name in buffered)
        report.append(("buffered links", f"{len(buffered)} pins ({', '.join(f'{pins[p]} {p}' for p in sorted(pins))}) "
                                         f"behind {min(depths)} to {max(depths)} buffers"))
    spare_nets = {i.getNet().getName(): i.getNet() for inst in spares.values() for i in inst.getITerms()
                  if i.getNet() is not None and i.getSigType() == "SIGNAL"}
    diodes = {i.getInst().getName() for net in spare_nets.values() for i in net.getITerms() if is_diode(i)}
    report.append(("antenna diodes", f"{len(diodes)} on spare nets, counted as no load"))

    # Area
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in spares.values()) / dbu / dbu
    report.append(("spare area", f"{area:.1f} um2, {100.0 * area / RELEASE_AREA:.2f} % "
                                 f"of {RELEASE_AREA:,.0f} um2 (release 1.1 cells)"))
    listed = table["summary"].get("area_um2")
    if listed is not None and abs(listed - area) > SUMMARY_TOLERANCE:
        fail(f"summary gives {listed:.1f} um2 of spares, the database {area:.1f} um2")
except Exception as error:
    fail(f"check could not run: {error}")

for label, value in report:
    print(f"{label:<20} {value}")
if notes:
    print(f"NOTE {len(notes)} spare flip-flops take RESET_B from a design flip-flop's tie cell: "
          f"{first_few(sorted(notes), 4)}")
for item in failures:
    print(f"FAIL {item}")
if failures:
    print(f"FAIL spare check: {len(failures)} problem{'s' if len(failures) > 1 else ''}")
    sys.exit(1)
print(f"PASS spare check: {len(clusters)} clusters as planned, every flip-flop within {REACH:.0f} um")
