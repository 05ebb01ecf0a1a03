# =============================================================================
# check_handoff.py
# Hand-off views against the chip's ports
# =============================================================================
#
# Run with: python3 scripts/check_handoff.py --views DIR [--spares] [--case CASE]
#
# With --spares the spare table is a view too, and every spare cell that it
# names must stand in the physical netlist with its master.

import argparse
import csv
import os
import re
import runpy
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
TOP = "bologna"

# Supply nets of the pad ring, pins of the LEF and the physical netlist only
SUPPLIES = {"VDD": "power", "VSS": "ground", "IOVDD": "power", "IOVSS": "ground"}

# Views by key, kind and path below the hand-off folder
VIEWS = [
    ("gds",              "gds",      "gds/bologna.gds"),
    ("lef",              "lef",      "lef/bologna.lef"),
    ("liberty-slow",     "liberty",  "lib/bologna_slow_1p08V_125C.lib"),
    ("liberty-typ",      "liberty",  "lib/bologna_typ_1p20V_25C.lib"),
    ("liberty-fast",     "liberty",  "lib/bologna_fast_1p32V_m40C.lib"),
    ("netlist",          "netlist",  "netlist/bologna.v"),
    ("physical-netlist", "physical", "netlist/bologna_physical.v"),
    ("spef-rcmax",       "spef",     "spef/bologna_rcmax.spef"),
    ("spef-rcnom",       "spef",     "spef/bologna_rcnom.spef"),
    ("spef-rcmin",       "spef",     "spef/bologna_rcmin.spef"),
    ("sdc-func",         "sdc",      "sdc/func.sdc"),
    ("sdc-shift",        "sdc",      "sdc/shift.sdc"),
    ("sdc-capture",      "sdc",      "sdc/capture.sdc"),
    ("sdc-bist",         "sdc",      "sdc/bist.sdc"),
    ("pinout",           "pinout",   "bologna_pinout.csv"),
    ("chains",           "chains",   "bologna.chains"),
]
SPARE_VIEW = ("spares", "spares", "bologna.spares")


class ParseError(Exception):
    pass


failures = []
passes = []


def check(item, ok, detail=""):
    if ok:
        passes.append(item)
    else:
        failures.append(detail or item)


def first_few(items, count=4):
    items = sorted(items)
    return ", ".join(items[:count]) + (f" and {len(items) - count} more" if len(items) > count else "")


def expand(name, direction, high, low):
    if high is None:
        return {name: direction}
    step = 1 if int(low) >= int(high) else -1
    return {f"{name}[{bit}]": direction for bit in range(int(high), int(low) + step, step)}


def balanced(text, start):
    """Index just past the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ParseError("unbalanced parentheses")


# -----------------------------------------------------------------------------
# Ports of the RTL top
# -----------------------------------------------------------------------------

RTL_PORT = re.compile(r"(?:(input|output|inout)\s+)?(?:(?:wire|logic|reg|tri)\s+)?(?:signed\s+)?"
                      r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)")


def rtl_ports(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(rf"\bmodule\s+{TOP}\b\s*", text)
    if match is None:
        raise ParseError(f"{path}: no module {TOP}")
    position = match.end()
    if text.startswith("#", position):
        position = balanced(text, text.index("(", position))
        position += len(text[position:]) - len(text[position:].lstrip())
    if not text.startswith("(", position):
        raise ParseError(f"{path}: module {TOP} has no port list")
    header = text[position + 1:balanced(text, position) - 1]

    ports = {}
    direction = None
    for entry in header.split(","):
        match = RTL_PORT.fullmatch(entry.strip())
        if match is None:
            raise ParseError(f"{path}: cannot parse port '{' '.join(entry.split())}'")
        if match.group(1):
            direction = match.group(1)
        elif direction is None:
            raise ParseError(f"{path}: port '{match.group(4)}' has no direction")
        ports.update(expand(match.group(4), direction, match.group(2), match.group(3)))
    if not ports:
        raise ParseError(f"{path}: module {TOP} has no ports")
    return ports


# -----------------------------------------------------------------------------
# LEF: pins of the macro
# -----------------------------------------------------------------------------

def lef_pins(path):
    tokens = re.sub(r"#[^\n]*", "", open(path).read()).split()
    try:
        start = next(i for i in range(len(tokens) - 1) if tokens[i] == "MACRO" and tokens[i + 1] == TOP)
    except StopIteration:
        raise ParseError(f"no MACRO {TOP}")
    pins = {}
    index = start + 2
    while index < len(tokens):
        if tokens[index] == "END" and tokens[index + 1:index + 2] == [TOP]:
            return pins
        if tokens[index] == "PIN":
            name = tokens[index + 1]
            attributes = {}
            index += 2
            while index < len(tokens) and not (tokens[index] == "END" and tokens[index + 1:index + 2] == [name]):
                if tokens[index] in ("DIRECTION", "USE") and tokens[index] not in attributes:
                    attributes[tokens[index]] = tokens[index + 1].lower()
                index += 1
            if index >= len(tokens):
                raise ParseError(f"PIN {name} has no END")
            pins[name] = attributes
        index += 1
    raise ParseError(f"MACRO {TOP} has no END")


# -----------------------------------------------------------------------------
# Liberty: pins of the cell
# -----------------------------------------------------------------------------

LIBERTY_GROUP = re.compile(r"\s*([A-Za-z_]\w*)\s*\(([^()]*)\)\s*\{")
LIBERTY_CLOSE = re.compile(r"\s*\}\s*;?")
LIBERTY_SIMPLE = re.compile(r"\s*([A-Za-z_]\w*)\s*:\s*(\"[^\"]*\"|[^;\n{}]*?)\s*(?:;|(?=\n)|(?=\}))")
LIBERTY_COMPLEX = re.compile(r"\s*([A-Za-z_]\w*)\s*\((?:[^()\"]|\"[^\"]*\")*\)\s*;?")


def liberty_tree(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = {"type": None, "names": [], "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while text[position:].strip():
        match = LIBERTY_GROUP.match(text, position)
        if match:
            group = {"type": match.group(1),
                     "names": [n.strip().strip('"') for n in match.group(2).split(",") if n.strip()],
                     "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        else:
            match = LIBERTY_CLOSE.match(text, position)
            if match:
                if len(stack) == 1:
                    raise ParseError(f"line {text.count(chr(10), 0, position) + 1}: unmatched brace")
                stack.pop()
            else:
                match = LIBERTY_SIMPLE.match(text, position) or LIBERTY_COMPLEX.match(text, position)
                if match is None:
                    raise ParseError(f"line {text.count(chr(10), 0, position) + 1}: unreadable")
                if match.re is LIBERTY_SIMPLE:
                    stack[-1]["attributes"][match.group(1)] = match.group(2).strip().strip('"')
        position = match.end()
    if len(stack) != 1:
        raise ParseError("unclosed group at the end of the file")
    return root


def liberty_pins(path):
    root = liberty_tree(path)
    libraries = [g for g in root["groups"] if g["type"] == "library"]
    if len(libraries) != 1:
        raise ParseError(f"{len(libraries)} library groups")
    library = libraries[0]
    cells = [g for g in library["groups"] if g["type"] == "cell" and TOP in g["names"]]
    if len(cells) != 1:
        raise ParseError(f"{len(cells)} cells named {TOP}")
    bus_types = {g["names"][0]: g["attributes"] for g in library["groups"] if g["type"] == "type" and g["names"]}

    pins = {}
    for group in cells[0]["groups"]:
        if group["type"] == "pin":
            for name in group["names"]:
                pins[name] = group["attributes"].get("direction")
        elif group["type"] == "bus":
            direction = group["attributes"].get("direction")
            members = [g for g in group["groups"] if g["type"] == "pin"]
            for member in members:
                for name in member["names"]:
                    pins[name] = member["attributes"].get("direction", direction)
            if not members:
                bus_type = bus_types.get(group["attributes"].get("bus_type"))
                if bus_type is None:
                    raise ParseError(f"bus {group['names'][0]} has no pins and no known bus_type")
                pins.update(expand(group["names"][0], direction, bus_type.get("bit_from"), bus_type.get("bit_to")))
    return pins


# -----------------------------------------------------------------------------
# Verilog netlist: ports of the module
# -----------------------------------------------------------------------------

NETLIST_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?"
                                 r"([^;]+);", re.M)


def netlist_ports(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(rf"^\s*module\s+{TOP}\s*\(", text, re.M)
    if match is None:
        raise ParseError(f"no module {TOP}")
    header_end = balanced(text, match.end() - 1)
    header = {n.strip() for n in text[match.end():header_end - 1].split(",") if n.strip()}
    end = text.find("endmodule", header_end)
    if end < 0:
        raise ParseError(f"module {TOP} has no endmodule")

    ports = {}
    declared = set()
    for declaration in NETLIST_DECLARATION.finditer(text, header_end, end):
        for name in declaration.group(4).split(","):
            name = name.strip()
            if not re.fullmatch(r"[A-Za-z_]\w*|\\\S+", name):
                raise ParseError(f"cannot parse declaration of '{name}'")
            declared.add(name)
            ports.update(expand(name, declaration.group(1), declaration.group(2), declaration.group(3)))
    if header != declared:
        raise ParseError(f"header and declarations differ in {first_few(header ^ declared)}")
    return ports


# -----------------------------------------------------------------------------
# Comparisons
# -----------------------------------------------------------------------------

def compare(label, word, expected, found):
    missing = set(expected) - set(found)
    extra = set(found) - set(expected)
    turned = {n for n in set(expected) & set(found) if found[n] != expected[n]}
    check(f"{label} has every {word}", not missing, f"{label} lacks {word} {first_few(missing)}")
    check(f"{label} has no other {word}", not extra, f"{label} has extra {word} {first_few(extra)}")
    check(f"{label} directions", not turned,
          f"{label} turns {first_few(f'{n} ({expected[n]} to {found[n]})' for n in turned)}")


def check_lef(label, path, ports):
    pins = lef_pins(path)
    signals = {n: a.get("DIRECTION") for n, a in pins.items() if a.get("USE", "signal") not in ("power", "ground")}
    supplies = {n: a.get("USE") for n, a in pins.items() if a.get("USE") in ("power", "ground")}
    compare(label, "pin", ports, signals)
    check(f"{label} supply pins", supplies == SUPPLIES,
          f"{label} has supply pins {first_few(f'{n} {u}' for n, u in supplies.items())}")


def check_netlist(label, path, ports, physical):
    found = netlist_ports(path)
    if physical:
        supplies = {n for n, d in found.items() if n in SUPPLIES and d == "inout"}
        check(f"{label} supply ports", supplies == set(SUPPLIES),
              f"{label} lacks supply port {first_few(set(SUPPLIES) - supplies)}")
        found = {n: d for n, d in found.items() if n not in supplies}
    compare(label, "port", ports, found)


def check_pinout(label, path, ports):
    with open(path, newline="") as lines:
        rows = list(csv.DictReader(lines))
    columns = ["pad", "side", "order", "x_um", "y_um", "direction", "cell"]
    if not rows or any(c not in rows[0] for c in columns):
        raise ParseError(f"columns are not {', '.join(columns)}")
    signals = {r["pad"]: r["direction"] for r in rows if r["direction"] not in ("power", "ground")}
    if len(signals) != sum(1 for r in rows if r["direction"] not in ("power", "ground")):
        raise ParseError("a signal pad appears twice")
    compare(label, "pad", ports, signals)
    strange = {r["pad"] for r in rows if r["direction"] in ("power", "ground") and SUPPLIES.get(r["pad"]) != r["direction"]}
    check(f"{label} supply pads", not strange, f"{label} has supply pads {first_few(strange)}")


def spare_cells(path):
    """Cell and master of every row of the spare table's [cells] section."""
    cells = {}
    section = None
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        if line.startswith("["):
            section = line
            continue
        if section != "[cells]":
            continue
        fields = line.split()
        if len(fields) < 7 or not re.fullmatch(r"spare_\d\d_\w+_\d+", fields[1]):
            raise ParseError(f"line {number} is not a spare cell row")
        cells[fields[1]] = fields[2]
    if not cells:
        raise ParseError("no [cells] rows")
    return cells


def check_spares(label, path, physical):
    cells = spare_cells(path)
    text = open(physical).read()
    placed = dict((name, master) for master, name in
                  re.findall(r"^\s*(sg13g2_\w+)\s+(spare_\d\d_\w+_\d+)\s*\(", text, re.M))
    missing = set(cells) - set(placed)
    other = {n for n in set(cells) & set(placed) if placed[n] != cells[n]}
    extra = set(placed) - set(cells)
    check(f"{label} cells in the physical netlist", not missing,
          f"{label} names cells {first_few(missing)}, not in the physical netlist")
    check(f"{label} masters", not other,
          f"{label} gives other masters for {first_few(f'{n} ({cells[n]}, netlist {placed[n]})' for n in other)}")
    check(f"{label} lists every spare", not extra, f"{label} leaves out spare cells {first_few(extra)}")


def check_sdc(label, path):
    folder = os.path.dirname(path)
    sourced = re.findall(r"^\s*source\s+\$constraints/(\S+)", open(path).read(), re.M)
    absent = [name for name in sourced if not os.path.isfile(os.path.join(folder, name))]
    check(f"{label} sourced files", not absent, f"{label} sources {first_few(absent)}, not delivered beside it")


def check_format(label, kind, path):
    head = open(path, "rb").read(64)
    if kind == "gds":
        check(f"{label} is a GDSII stream", head[:4] == b"\x00\x06\x00\x02", f"{label} has no GDSII header")
    elif kind == "spef":
        check(f"{label} is a SPEF", head.startswith(b"*SPEF"), f"{label} does not start with *SPEF")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--views", default=os.path.join(ROOT, "build/handoff"))
parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl/bologna.sv"))
parser.add_argument("--spares", action="store_true", help="the spare table is a view")
parser.add_argument("--case", help="test case that puts bad views in place of built ones")
arguments = parser.parse_args(sys.argv[1:])

ports = None
views = VIEWS + ([SPARE_VIEW] if arguments.spares else [])
try:
    paths = {key: os.path.join(arguments.views, relative) for key, _, relative in views}
    if arguments.case:
        case = runpy.run_path(arguments.case)
        folder = os.path.dirname(os.path.abspath(arguments.case))
        unknown = set(case.get("views", {})) - set(paths)
        if unknown:
            raise ValueError(f"case names unknown views {first_few(unknown)}")
        for key, value in case.get("views", {}).items():
            paths[key] = os.path.join(folder, value) if value else None
        if "rtl" in case:
            arguments.rtl = os.path.join(folder, case["rtl"])

    try:
        ports = rtl_ports(arguments.rtl)
        check("RTL ports read", True)
    except (OSError, ParseError) as error:
        ports = None
        check("RTL ports read", False, f"RTL cannot be read: {error}")

    for key, kind, relative in views:
        path = paths[key]
        label = relative
        if path is None or not os.path.isfile(path):
            check(f"{label} exists", False, f"{label} is missing")
            continue
        if os.path.getsize(path) == 0:
            check(f"{label} exists", False, f"{label} is empty")
            continue
        check(f"{label} exists", True)
        check_format(label, kind, path)
        if kind == "sdc":
            check_sdc(label, path)
        if kind == "spares":
            physical = paths["physical-netlist"]
            try:
                if physical is None or not os.path.isfile(physical):
                    raise ParseError("no physical netlist to hold it to")
                check_spares(label, path, physical)
            except (OSError, UnicodeDecodeError, ParseError) as error:
                check(f"{label} read", False, f"{label} cannot be read: {error}")
            continue
        if ports is None or kind not in ("lef", "liberty", "netlist", "physical", "pinout"):
            continue
        try:
            if kind == "lef":
                check_lef(label, path, ports)
            elif kind == "liberty":
                compare(label, "pin", ports, liberty_pins(path))
            elif kind == "pinout":
                check_pinout(label, path, ports)
            else:
                check_netlist(label, path, ports, kind == "physical")
        except (OSError, UnicodeDecodeError, ParseError) as error:
            check(f"{label} read", False, f"{label} cannot be read: {error}")
except Exception as error:
    failures.append(f"check could not run: {error}")

if ports:
    print(f"handoff: {len(ports)} port bits in {os.path.relpath(arguments.rtl, ROOT)}, "
          f"views in {arguments.views}")
for item in passes:
    print(f"PASS {item}")
for item in failures:
    print(f"FAIL {item}")
if failures:
    print(f"HANDOFF CHECK FAIL ({len(failures)} of {len(passes) + len(failures)})")
    sys.exit(1)
print(f"HANDOFF CHECK PASS ({len(passes)} checks)")
