#!/usr/bin/env python3
# =============================================================================
# check_antenna_strict.py
# Kit antenna deck without diode credit on a GDS
# =============================================================================
#
# Run with: python3 scripts/check_antenna_strict.py --gds FILE --work DIR [options]

import argparse
import fnmatch
import os
import re
import runpy
import shutil
import signal
import subprocess
import sys
import time
import tomllib
import xml.etree.ElementTree as ElementTree

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
GDS = os.path.join(ROOT, "build/eco1/flow/results/ihp-sg13g2/bologna/base/6_final.gds")
TOP = "bologna"
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
DECK_DIR = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")

# A marker lies inside an allowed box with this much slack, in um
BOX_SLACK = 0.005


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Stricter deck
# -----------------------------------------------------------------------------

# The kit's deck counts a net as protected when any diffusion joins it, even
# one that only a higher metal reaches, so the flag is forced to 0 and each
# layer's ratio is zeroed on the nets that carry more than 0.16 um2 of diode
# at that layer. The deck reads its rule values beside itself, so its folder
# is set back to the kit's. Each edit must change exactly one line of the
# kit's deck, or sed has silently done nothing.
# Label, sed expression, the line it edits, what that line must then contain
EDITS = [
    ("diode flag forced to 0",
     "s/area(d) > 0.16 ? 1 : 0/0/",
     re.compile(re.escape("area(d) > 0.16 ? 1 : 0")),
     "put('has_diode', 0)"),
    ("diode joined to the ratio nets",
     "s/{ var =>/{ \"d\" => diode, var =>/",
     re.compile(re.escape("{ var =>")),
     "{ \"d\" => diode, var =>"),
    ("ratio 0 where the net carries diode",
     "s/area(#{var})/area(d) > 0.16 ? 0 : &/",
     re.compile(re.escape("area(#{var})")),
     "area(d) > 0.16 ? 0 : area(#{var})"),
    ("rule values read from the kit",
     f"s|^ *script_dir = .*|script_dir = '{DECK_DIR}'|",
     re.compile(r"^ *script_dir = "),
     f"script_dir = '{DECK_DIR}'"),
]


def build_deck(source, target):
    if not os.path.isfile(source):
        raise CheckError(f"check could not run: kit deck {source} not found")
    if shutil.which("sed") is None:
        raise CheckError("check could not run: sed not found")
    command = ["sed"]
    for _, expression, _, _ in EDITS:
        command += ["-e", expression]
    with open(target, "w") as deck:
        subprocess.run(command + [source], stdout=deck, check=True)

    original = open(source).read().splitlines()
    derived = open(target).read().splitlines()
    if len(original) != len(derived):
        raise CheckError(f"deck edit changed the line count from {len(original)} to {len(derived)}")

    problems = []
    edited = set()
    for label, _, before, after in EDITS:
        lines = [index for index, line in enumerate(original) if before.search(line)]
        if len(lines) != 1:
            problems.append(f"kit deck changed, {len(lines)} lines match the edit '{label}' where 1 was expected")
            continue
        index = lines[0]
        if derived[index] == original[index] or after not in derived[index]:
            problems.append(f"kit deck changed, the edit '{label}' took no effect on line {index + 1}")
        edited.add(index)
    others = [index + 1 for index, pair in enumerate(zip(original, derived))
              if pair[0] != pair[1] and index not in edited]
    if others:
        problems.append(f"deck edits changed unexpected lines {others[:5]}")
    if problems:
        raise CheckError("; ".join(problems))
    return len(edited)


# -----------------------------------------------------------------------------
# Deck run
# -----------------------------------------------------------------------------

def run_deck(deck, gds, top, report, threads, timeout, log):
    if shutil.which("klayout") is None:
        raise CheckError("check could not run: klayout not found")
    if not os.path.isfile(gds):
        raise CheckError(f"check could not run: {gds} not found")
    if os.path.exists(report):
        os.remove(report)

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    start = time.monotonic()
    with open(log, "w") as output:
        output.write(" ".join(command) + "\n")
        output.flush()
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=30)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            raise CheckError(f"check could not run: klayout timed out after {timeout:g} s (log {log})")
    elapsed = time.monotonic() - start

    if code != 0:
        raise CheckError(f"check could not run: klayout exited with {code} (log {log})")

    # KLayout exits with 0 when the deck fails to save its report, so the
    # log is read for its error lines as well
    errors = [line.strip() for line in open(log, errors="replace") if re.match(r"\s*ERROR", line)]
    if errors:
        raise CheckError(f"check could not run: klayout logged {errors[0][:100]}")
    if not os.path.isfile(report):
        raise CheckError(f"check could not run: klayout wrote no report {report}")
    return elapsed


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

# Every category that the deck writes, with the cumulative ratio that its
# markers carry
RATIO_TAGS = {"Ant.a": None, "Ant.c": None, "Ant.g": None, "Ant.h": None, "Ant.i": None}
for metal, tag in zip(METALS, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4",
                               "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]):
    RATIO_TAGS[f"Ant.b_{metal}"] = tag
    RATIO_TAGS[f"Ant.e_{metal}"] = tag
for via, tag in zip(VIAS, ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4",
                           "sum_v1_tv1", "sum_v1_tv2"]):
    RATIO_TAGS[f"Ant.d_{via}"] = tag
    RATIO_TAGS[f"Ant.f_{via}"] = tag

VALUE = re.compile(r"^(?:\[#([\w.]+)\]\s+)?([a-z-]+):\s*(.*)$", re.S)
NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
POINT = re.compile(rf"({NUMBER}),({NUMBER})")
GEOMETRY = ("polygon", "box", "edge", "edge-pair", "path")


class Marker:
    def __init__(self, category, cell, box, values, shown_placement):
        self.category = category
        self.cell = cell
        self.box = box
        self.values = values
        self.shown_placement = shown_placement
        tag = RATIO_TAGS.get(category)
        self.ratio = values.get(tag) if tag else None
        self.rows = []


def quoted_path(text):
    """Category path of an item, written as 'a'.'b'."""
    parts = re.findall(r"'((?:[^'\\]|\\.)*)'", text)
    if not parts or "'" + "'.'".join(parts) + "'" != text.strip():
        raise CheckError(f"report has an unreadable category {text!r}")
    return ".".join(parts)


def transform_point(trans, x, y):
    rotation, mirror, magnification, dx, dy = trans
    if mirror:
        y = -y
    for _ in range(rotation // 90):
        x, y = -y, x
    return x * magnification + dx, y * magnification + dy


def parse_trans(text):
    match = re.fullmatch(rf"\s*([rm])(0|45|90|135|180|270)\s+\*({NUMBER})\s+({NUMBER}),({NUMBER})\s*", text)
    if not match:
        raise CheckError(f"report has an unreadable cell placement {text!r}")
    kind, angle, magnification, dx, dy = match.groups()
    angle = int(angle)
    if kind == "r":
        if angle % 90:
            raise CheckError(f"report has an unreadable cell placement {text!r}")
        return angle, False, float(magnification), float(dx), float(dy)
    # A mirror about the axis at angle a equals a mirror about x, then a
    # rotation by 2a
    return (2 * angle) % 360, True, float(magnification), float(dx), float(dy)


def geometry_box(kind, text):
    points = [(float(x), float(y)) for x, y in POINT.findall(text.split("/")[0] if kind == "polygon" else text)]
    if not points:
        raise CheckError(f"report has an unreadable {kind} {text[:60]!r}")
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def read_report(path, top):
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"report {path} is unparsable: {error}")
    if root.tag != "report-database":
        raise CheckError(f"report {path} is no report database (root {root.tag})")
    if (root.findtext("top-cell") or "").strip() != top:
        raise CheckError(f"report is for top cell {root.findtext('top-cell')!r}, not {top}")

    # Categories and their limits
    categories = {}

    def walk(element, prefix):
        for category in element.findall("category"):
            name = prefix + (category.findtext("name") or "").strip()
            description = (category.findtext("description") or "").strip()
            limit = re.search(rf"[:=]\s*({NUMBER})\.?\s*$", description)
            categories[name] = float(limit.group(1)) if limit else None
            nested = category.find("categories")
            if nested is not None:
                walk(nested, name + ".")

    section = root.find("categories")
    if section is None:
        raise CheckError("report has no categories section")
    walk(section, "")
    missing = [name for name in RATIO_TAGS if name not in categories]
    if missing:
        raise CheckError(f"report lacks {len(missing)} rule categories: {', '.join(missing[:6])}")

    # Cells and the placement of each in the top cell. The report keeps one
    # example placement of a cell below the top, so a marker there is shown
    # at that placement only.
    references = {}
    section = root.find("cells")
    if section is None:
        raise CheckError("report has no cells section")
    for cell in section.findall("cell"):
        name = (cell.findtext("name") or "").strip()
        variant = (cell.findtext("variant") or "").strip()
        key = f"{name}:{variant}" if variant else name
        placements = [((ref.findtext("parent") or "").strip(), parse_trans(ref.findtext("trans") or ""))
                      for ref in cell.iter("ref")]
        references[key] = placements[0] if placements else None

    def to_top(cell, box):
        seen = set()
        while cell != top:
            if cell in seen or references.get(cell) is None:
                raise CheckError(f"report places cell {cell} nowhere below {top}")
            seen.add(cell)
            cell, trans = references[cell]
            corners = [transform_point(trans, x, y) for x in (box[0], box[2]) for y in (box[1], box[3])]
            box = (min(x for x, _ in corners), min(y for _, y in corners),
                   max(x for x, _ in corners), max(y for _, y in corners))
        return box

    # Markers
    markers = []
    section = root.find("items")
    if section is None:
        raise CheckError("report has no items section")
    for item in section.findall("item"):
        category = quoted_path(item.findtext("category") or "")
        if category not in categories:
            raise CheckError(f"report item names an unknown category {category}")
        cell = (item.findtext("cell") or "").strip()
        box = None
        values = {}
        for value in item.iter("value"):
            match = VALUE.match((value.text or "").strip())
            if not match:
                raise CheckError(f"report has an unparsed value {value.text!r} in {category}")
            tag, kind, text = match.groups()
            if kind in GEOMETRY and box is None:
                box = geometry_box(kind, text)
            elif kind == "float" and tag:
                try:
                    values[tag] = float(text)
                except ValueError:
                    raise CheckError(f"report has an unparsed value {value.text!r} in {category}")
            else:
                raise CheckError(f"report has an unparsed value {value.text!r} in {category}")
        if box is None:
            raise CheckError(f"report has a {category} marker without geometry in {cell}")
        markers.append(Marker(category, cell, to_top(cell, box), values, cell != top))
    return categories, markers


# -----------------------------------------------------------------------------
# Allow rows
# -----------------------------------------------------------------------------

class AllowRow:
    def __init__(self, origin, rule, box=None, cell=None, max_ratio=None, reason=""):
        self.origin = origin
        self.rule = rule
        self.box = box
        self.cell = cell
        self.max_ratio = max_ratio
        self.reason = reason.strip()
        self.matches = 0

    def place(self):
        if self.box:
            return "box " + " ".join(f"{value:g}" for value in self.box)
        return f"cell {self.cell}"

    def covers(self, marker):
        if not fnmatch.fnmatchcase(marker.category, self.rule):
            return False
        if self.max_ratio is not None and (marker.ratio is None or marker.ratio > self.max_ratio):
            return False
        if self.cell is not None:
            return marker.cell == self.cell
        left, bottom, right, top = self.box
        return (marker.box[0] >= left - BOX_SLACK and marker.box[1] >= bottom - BOX_SLACK and
                marker.box[2] <= right + BOX_SLACK and marker.box[3] <= top + BOX_SLACK)


def make_row(origin, rule, box, cell, net, max_ratio, reason):
    if not rule:
        raise CheckError(f"allow {origin} has no rule")
    if net is not None:
        raise CheckError(f"allow {origin} names net {net}, but the report carries no nets: give a box or a cell")
    if (box is None) == (cell is None):
        raise CheckError(f"allow {origin} needs exactly one of box and cell")
    if box is not None:
        if len(box) != 4 or box[0] > box[2] or box[1] > box[3]:
            raise CheckError(f"allow {origin} has a bad box {box}")
        box = tuple(float(value) for value in box)
    if not reason or not reason.strip():
        raise CheckError(f"allow {origin} has no written reason")
    return AllowRow(origin, rule, box, cell, None if max_ratio is None else float(max_ratio), reason)


def read_allow(path):
    """Rows of a TOML file ([[allow]] tables) or of a plain text file, one
    row a line: RULE box X1 Y1 X2 Y2 [max_ratio R] REASON, or RULE cell NAME
    [max_ratio R] REASON."""
    if not os.path.isfile(path):
        raise CheckError(f"check could not run: allow file {path} not found")
    rows = []
    name = os.path.basename(path)

    if path.endswith(".toml"):
        try:
            data = tomllib.load(open(path, "rb"))
        except tomllib.TOMLDecodeError as error:
            raise CheckError(f"allow file {path} is unparsable: {error}")
        unknown = set(data) - {"allow"}
        if unknown:
            raise CheckError(f"allow file {path} has unknown tables {sorted(unknown)}")
        for index, entry in enumerate(data.get("allow", []), 1):
            extra = set(entry) - {"rule", "box", "cell", "net", "max_ratio", "reason"}
            if extra:
                raise CheckError(f"allow {name} row {index} has unknown keys {sorted(extra)}")
            rows.append(make_row(f"{name} row {index}", entry.get("rule"), entry.get("box"), entry.get("cell"),
                                 entry.get("net"), entry.get("max_ratio"), entry.get("reason")))
        return rows

    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        origin = f"{name} line {number}"
        if len(fields) < 3:
            raise CheckError(f"allow {origin} is unparsable: {line.strip()}")
        rule, kind, rest = fields[0], fields[1], fields[2:]
        box = cell = net = None
        try:
            if kind == "box":
                box, rest = [float(value) for value in rest[:4]], rest[4:]
            elif kind == "cell":
                cell, rest = rest[0], rest[1:]
            elif kind == "net":
                net, rest = rest[0], rest[1:]
            else:
                raise ValueError(kind)
            max_ratio = None
            if rest[:1] == ["max_ratio"]:
                max_ratio, rest = float(rest[1]), rest[2:]
        except (ValueError, IndexError):
            raise CheckError(f"allow {origin} is unparsable: {line.strip()}")
        rows.append(make_row(origin, rule, box, cell, net, max_ratio, " ".join(rest)))
    return rows


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def show_box(box):
    return f"({box[0]:.3f}, {box[1]:.3f}; {box[2]:.3f}, {box[3]:.3f})"


def show_ratio(value):
    return "-" if value is None else f"{value:.1f}"


def print_tables(categories, markers):
    print(f"{'rule':<16} {'limit':>8} {'markers':>8} {'allowed':>8} {'worst ratio':>12}")
    for category, limit in categories.items():
        found = [marker for marker in markers if marker.category == category]
        if not found:
            continue
        ratios = [marker.ratio for marker in found if marker.ratio is not None]
        print(f"{category:<16} {show_ratio(limit):>8} {len(found):>8} "
              f"{sum(1 for marker in found if marker.rows):>8} {show_ratio(max(ratios) if ratios else None):>12}")
    print(f"{'total':<16} {'':>8} {len(markers):>8} {sum(1 for marker in markers if marker.rows):>8}")

    if not markers:
        return
    print()
    print(f"{'rule':<16} {'cell':<24} {'box um':<44} {'ratio':>8}  allowed by")
    for marker in sorted(markers, key=lambda m: (m.category, m.box)):
        cell = marker.cell + (" (one placement)" if marker.shown_placement else "")
        rows = ", ".join(row.origin for row in marker.rows) or "-"
        print(f"{marker.category:<16} {cell:<24} {show_box(marker.box):<44} {show_ratio(marker.ratio):>8}  {rows}")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--gds", default=GDS)
parser.add_argument("--top", default=TOP)
parser.add_argument("--work", default=os.path.join(ROOT, "build/antenna-strict"))
parser.add_argument("--allow", help="allowed markers, TOML or plain text, each with a written reason")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=float, default=5400, help="seconds")
parser.add_argument("--report", help="judge this report of an earlier run instead of running the deck")
parser.add_argument("--case", help="test case that builds a bad layout, deck or allow file")
arguments = parser.parse_args()

failures = []
markers = []
try:
    # KLayout reads a relative report path from the deck's folder
    arguments.work = os.path.abspath(arguments.work)
    os.makedirs(arguments.work, exist_ok=True)
    case = runpy.run_path(arguments.case) if arguments.case else {}
    for key, value in case.get("arguments", {}).items():
        setattr(arguments, key, value if isinstance(value, (int, float)) else os.path.join(ROOT, value))

    # Deck from the kit
    source = os.path.join(DECK_DIR, "antenna.drc")
    if "spoil_deck" in case:
        spoiled = os.path.join(arguments.work, "kit_antenna.drc")
        open(spoiled, "w").write(case["spoil_deck"](open(source).read()))
        source = spoiled
    deck = os.path.join(arguments.work, "strict.drc")
    edits = build_deck(source, deck)
    print(f"deck {deck}: {edits} lines of the kit's antenna.drc edited, each as intended")

    # Layout and allow rows of a case
    if arguments.case:
        if "build" in case:
            arguments.gds = os.path.join(arguments.work, "case.gds")
            case["build"](arguments.gds)
        elif "gds" not in case.get("arguments", {}):
            raise CheckError(f"case {arguments.case} gives no layout")
        arguments.top = case.get("top", arguments.top)
        if "allow" in case:
            arguments.allow = os.path.join(arguments.work, "case_allow.toml")
            open(arguments.allow, "w").write(case["allow"])
    rows = read_allow(arguments.allow) if arguments.allow else []

    # Run or earlier report
    if arguments.report:
        report = arguments.report
        if not os.path.isfile(report):
            raise CheckError(f"check could not run: report {report} not found")
        print(f"report {report} of an earlier run, judged without a run")
    else:
        report = os.path.join(arguments.work, "antenna.lyrdb")
        log = os.path.join(arguments.work, "klayout.log")
        elapsed = run_deck(deck, os.path.abspath(arguments.gds), arguments.top, report, arguments.threads, arguments.timeout, log)
        print(f"klayout ran {elapsed / 60:.1f} min on {arguments.threads} threads: {arguments.gds} ({arguments.top})")
    categories, markers = read_report(report, arguments.top)

    # Judgement
    for marker in markers:
        marker.rows = [row for row in rows if row.covers(marker)]
        for row in marker.rows:
            row.matches += 1
    print()
    print_tables(categories, markers)
    print()

    for category in categories:
        open_markers = [marker for marker in markers if marker.category == category and not marker.rows]
        if open_markers:
            first = open_markers[0]
            failures.append(f"{category}: {len(open_markers)} markers match no allow row, first at "
                            f"{show_box(first.box)} in {first.cell}, ratio {show_ratio(first.ratio)}")
    for row in rows:
        if row.matches == 0:
            failures.append(f"allow {row.origin} ({row.rule} {row.place()}) matches no marker")
        else:
            print(f"PASS allow {row.origin} ({row.rule} {row.place()}): {row.matches} markers, {row.reason}")
except CheckError as error:
    failures.append(str(error))
except Exception as error:
    failures.append(f"check could not run: {type(error).__name__}: {error}")

for item in failures:
    print(f"FAIL {item}")
if failures:
    print("ANTENNA STRICT FAIL")
    sys.exit(1)
allowed = sum(1 for marker in markers if marker.rows)
print(f"ANTENNA STRICT PASS ({len(markers)} markers, {allowed} of them allowed)")
