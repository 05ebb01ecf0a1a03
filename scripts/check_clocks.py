#!/usr/bin/env python3
# =============================================================================
# check_clocks.py
# Clock insertion delay and skew on the routed design
# =============================================================================

import argparse
import collections
import concurrent.futures
import math
import os
import runpy
import statistics
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
RESULTS = os.path.join(ROOT, "build/flow/results/ihp-sg13g2/bologna/base")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------

SKEW_LIMIT = 0.6
INSERTION_LIMIT = 3.5
INSERTION_BUILT = 2.5

FUNC_CLOCKS = ("core_clk", "board_clk", "spi_sck")
SHIFT_CLOCKS = ("shift_clk0", "shift_clk1", "shift_clk2", "shift_clk3")
MODES = {"func": FUNC_CLOCKS, "shift": SHIFT_CLOCKS}

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

# The flow's SPEF is extracted with nominal rules, while sign-off has 1.12
# times its capacitance at the slow corner and 0.88 times at the fast one.
# Each of those corners therefore reads a scaled copy. Resistance stays
# nominal.
CELLS = os.path.join(FLOW_HOME, "platforms/ihp-sg13g2/lib/sg13g2_stdcell_{}.lib")
PADS = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_{}.lib")
SRAM = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_{}.lib")

CORNERS = {
    "slow": {"capacitance": 1.12,
             "liberty": [CELLS.format("slow_1p08V_125C"), PADS.format("slow_1p08V_3p0V_125C"),
                         SRAM.format("slow_1p08V_125C")]},
    "fast": {"capacitance": 0.88,
             "liberty": [CELLS.format("fast_1p32V_m40C"), PADS.format("fast_1p32V_3p6V_m40C"),
                         SRAM.format("fast_1p32V_m55C")]},
    "typ":  {"capacitance": 1.00,
             "liberty": [CELLS.format("typ_1p20V_25C"), PADS.format("typ_1p2V_3p3V_25C"),
                         SRAM.format("typ_1p20V_25C")]},
}

SESSION_TIMEOUT = 1800


def require(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"{path} not found")
    return path


# -----------------------------------------------------------------------------
# Scaled parasitics
# -----------------------------------------------------------------------------

def scale_spef(source, target, factor):
    """Copy of a SPEF with every net total and every ground and coupling
    capacitance multiplied by factor."""
    section = None
    with open(source) as text, open(target, "w") as copy:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if fields and fields[0].startswith("*") and not fields[0][1:].isdigit():
                section = fields[0]
                if section == "*D_NET":
                    if len(fields) != 3:
                        raise ValueError(f"{source} line {number}: unreadable net header")
                    line = f"{fields[0]} {fields[1]} {float(fields[2]) * factor:.6g}\n"
            elif section == "*CAP" and fields:
                if len(fields) not in (3, 4):
                    raise ValueError(f"{source} line {number}: unreadable capacitance")
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            copy.write(line)


# -----------------------------------------------------------------------------
# One session a mode and corner
# -----------------------------------------------------------------------------

def run_session(mode, corner, spef, arguments, edit, spoil):
    stem = os.path.join(arguments.work, f"{mode}_{corner}")
    environment = dict(os.environ,
                       CLOCK_DATABASE=arguments.database,
                       CLOCK_LIBERTY=" ".join(CORNERS[corner]["liberty"]),
                       CLOCK_SDC=os.path.join(arguments.constraints, f"{mode}.sdc"),
                       CLOCK_SPEF=spef,
                       CLOCK_OUTPUT=stem + ".tsv",
                       CLOCK_EDIT=edit)
    if os.path.exists(stem + ".tsv"):
        os.remove(stem + ".tsv")
    with open(stem + ".log", "w") as log:
        result = subprocess.run(["openroad", "-no_splash", "-exit", os.path.join(ROOT, "scripts/clock_arrivals.tcl")],
                                stdout=log, stderr=subprocess.STDOUT, env=environment,
                                cwd=arguments.work, timeout=SESSION_TIMEOUT)
    with open(stem + ".log") as log:
        errors = [line.strip() for line in log if "[ERROR" in line or line.startswith("Error")]
    if result.returncode != 0 or errors:
        raise RuntimeError(f"{mode} {corner} session stopped ({result.returncode}): "
                           f"{errors[0] if errors else 'see ' + stem + '.log'}")
    return read_arrivals(stem + ".tsv", spoil)


def read_arrivals(path, spoil=None):
    """Sinks, clock edges and pad arrivals from a session's table. A line
    that does not parse, or a table without its end line, stops the check."""
    with open(require(path)) as table:
        text = table.read()
    if spoil:
        text = spoil(text)
    data = {"sinks": [], "edges": {}, "pads": {}, "flops": None}
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "sink" and len(fields) == 8 and fields[1] in ("flop", "macro") \
                    and fields[2] in ("rise", "fall"):
                kind, edge, clock, late, early, head, pin = fields[1:]
                sink = {"kind": kind, "edge": edge, "clock": None, "late": None, "early": None,
                        "head": head, "pin": pin}
                if clock != "-":
                    sink.update(clock=clock, late=float(late), early=float(early))
                    if not math.isfinite(sink["late"]) or not math.isfinite(sink["early"]):
                        raise ValueError
                data["sinks"].append(sink)
            elif fields[0] == "clock" and len(fields) == 4:
                data["edges"][fields[1]] = {"rise": float(fields[2]), "fall": float(fields[3])}
            elif fields[0] == "pad" and len(fields) == 4:
                data["pads"][fields[1]] = float(fields[2])
            elif fields[0] == "end" and len(fields) == 2:
                data["flops"] = int(fields[1])
            else:
                raise ValueError
        except ValueError:
            raise ValueError(f"{path} line {number} does not parse: {line.strip()}") from None
    if data["flops"] is None:
        raise ValueError(f"{path} ends early")
    flops = len({s["pin"] for s in data["sinks"] if s["kind"] == "flop"})
    if flops != data["flops"]:
        raise ValueError(f"{path} lists {flops} flip-flops of {data['flops']}")
    return data


# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

def spread(sinks):
    late = [s["late"] for s in sinks]
    early = [s["early"] for s in sinks]
    return {"count": len(late), "min": min(late), "mean": statistics.fmean(late), "max": max(late),
            "skew": max(late) - min(late), "early skew": max(early) - min(early)}


def figures(mode, data):
    """Latency of each sink from the source edge that clocks it, gathered
    by clock and by branch head."""
    by_clock = collections.defaultdict(list)
    by_head = collections.defaultdict(list)
    by_macro = collections.defaultdict(list)
    found = {"unclocked": [], "other": collections.Counter(), "falling": [], "pads": data["pads"]}

    pins = collections.Counter(s["pin"] for s in data["sinks"] if s["kind"] == "flop")
    for sink in data["sinks"]:
        clock = sink["clock"]
        if clock is None:
            if sink["kind"] == "flop":
                found["unclocked"].append(sink["pin"])
            continue
        if clock not in data["edges"]:
            raise ValueError(f"{mode}: clock {clock} has no waveform")
        edge = data["edges"][clock][sink["edge"]]
        latency = dict(sink, late=sink["late"] - edge, early=sink["early"] - edge)
        if sink["kind"] == "macro":
            by_macro[clock].append(latency)
        elif pins[sink["pin"]] > 1:
            if f"{sink['pin']} (more than one clock)" not in found["unclocked"]:
                found["unclocked"].append(f"{sink['pin']} (more than one clock)")
        elif clock not in MODES[mode]:
            found["other"][clock] += 1
        elif sink["edge"] == "fall":
            found["falling"].append(latency)
        else:
            by_clock[clock].append(latency)
            by_head[(clock, sink["head"])].append(latency)

    found["clocks"] = {c: spread(by_clock[c]) if by_clock[c] else None for c in MODES[mode]}
    found["heads"] = {key: spread(sinks) for key, sinks in by_head.items()}
    found["macros"] = {clock: spread(sinks) for clock, sinks in by_macro.items()}
    return found


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--database", default=os.path.join(RESULTS, "6_final.odb"))
parser.add_argument("--spef", default=os.path.join(RESULTS, "6_final.spef"))
parser.add_argument("--constraints", default=os.path.join(ROOT, "constraints"))
parser.add_argument("--work", default=os.path.join(ROOT, "build/clock-check"))
parser.add_argument("--corners", nargs="+", default=["slow", "fast", "typ"], choices=sorted(CORNERS))
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--case", help="test case that edits the design in each session")
arguments = parser.parse_args()

failures = []
results = {}
try:
    case = runpy.run_path(arguments.case) if arguments.case else {}
    for key, value in case.get("arguments", {}).items():
        setattr(arguments, key, os.path.join(ROOT, value))
    arguments.work = os.path.abspath(arguments.work)
    os.makedirs(arguments.work, exist_ok=True)

    require(arguments.database)
    require(arguments.spef)
    for mode in MODES:
        require(os.path.join(arguments.constraints, f"{mode}.sdc"))
    for corner in arguments.corners:
        for path in CORNERS[corner]["liberty"]:
            require(path)

    edit = ""
    if "edit" in case:
        edit = os.path.join(arguments.work, "edit.tcl")
        with open(edit, "w") as file:
            file.write(case["edit"])

    spefs = {}
    for corner in arguments.corners:
        factor = CORNERS[corner]["capacitance"]
        if factor == 1.0:
            spefs[corner] = arguments.spef
        else:
            spefs[corner] = os.path.join(arguments.work, f"{corner}.spef")
            scale_spef(arguments.spef, spefs[corner], factor)

    # Sessions, a few at a time
    sessions = [(mode, corner) for mode in MODES for corner in arguments.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        running = {key: pool.submit(run_session, *key, spefs[key[1]], arguments, edit, case.get("spoil_table"))
                   for key in sessions}
    for (mode, corner), future in running.items():
        try:
            results[(mode, corner)] = figures(mode, future.result())
        except Exception as error:
            failures.append(f"{mode} {corner}: {error}")
except Exception as error:
    failures.append(f"check could not run: {error}")

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def verdict(ok):
    return "pass" if ok else "FAIL"


if results:
    scales = ", ".join(f"{c} {CORNERS[c]['capacitance']:.2f}" for c in arguments.corners)
    print("Rising-edge flip-flops, clock latency in ns from the source edge")
    print("Latency includes the board driver that the constraints put on each clock pin.")
    print("Late derate throughout; the early column gives the skew at the early derate.")
    print(f"Parasitics {os.path.basename(arguments.spef)}, capacitance scaled by {scales}")
    print()
    print(f"{'mode':<6} {'corner':<6} {'clock':<11} {'flops':>6} {'min':>7} {'mean':>7} {'max':>7} "
          f"{'skew':>7} {'early':>7} {'limit':>6}  result")
    for (mode, corner), found in results.items():
        for clock, figure in found["clocks"].items():
            if figure is None:
                failures.append(f"{mode} {corner} {clock}: no flip-flops found")
                print(f"{mode:<6} {corner:<6} {clock:<11} {0:>6} {'':>39} {SKEW_LIMIT:>6.3f}  FAIL")
                continue
            ok = figure["skew"] < SKEW_LIMIT
            if not ok:
                failures.append(f"{mode} {corner} {clock} skew {figure['skew']:.3f} ns not under {SKEW_LIMIT} ns")
            print(f"{mode:<6} {corner:<6} {clock:<11} {figure['count']:>6} {figure['min']:>7.3f} "
                  f"{figure['mean']:>7.3f} {figure['max']:>7.3f} {figure['skew']:>7.3f} "
                  f"{figure['early skew']:>7.3f} {SKEW_LIMIT:>6.3f}  {verdict(ok)}")
        if found["unclocked"]:
            failures.append(f"{mode} {corner}: {len(found['unclocked'])} flip-flops without exactly one clock, "
                            f"{', '.join(found['unclocked'][:3])}")

    print()
    print("Board clock insertion delay, from the board_clk pin to its flip-flops (ns)")
    print()
    print(f"{'corner':<6} {'pad out':>8} {'min':>7} {'mean':>7} {'max':>7} {'built':>7} {'limit':>6}  result")
    for (mode, corner), found in results.items():
        board = found["clocks"].get("board_clk")
        if board is None:
            continue
        ok = board["max"] < INSERTION_LIMIT
        if not ok:
            failures.append(f"func {corner} board_clk insertion {board['max']:.3f} ns not under {INSERTION_LIMIT} ns")
        print(f"{corner:<6} {found['pads'].get('board_clk', float('nan')):>8.3f} {board['min']:>7.3f} "
              f"{board['mean']:>7.3f} {board['max']:>7.3f} {INSERTION_BUILT:>7.3f} {INSERTION_LIMIT:>6.3f}  "
              f"{verdict(ok)}")

    print()
    print("SRAM clock pins in func, apart from the skew figures (ns)")
    print("Lead is the mean of the clock's flip-flops minus the pin's latency.")
    print()
    print(f"{'corner':<6} {'clock':<11} {'pins':>5} {'min':>7} {'max':>7} {'lead min':>9} {'lead max':>9}")
    for (mode, corner), found in results.items():
        for clock, figure in sorted(found["macros"].items()):
            flops = found["clocks"].get(clock)
            if mode == "func" and flops is not None:
                print(f"{corner:<6} {clock:<11} {figure['count']:>5} {figure['min']:>7.3f} {figure['max']:>7.3f} "
                      f"{flops['mean'] - figure['max']:>9.3f} {flops['mean'] - figure['min']:>9.3f}")

    print()
    print("Falling-edge flip-flops, apart from the skew figures (ns)")
    print("Their latency counts from the falling source edge, which the clock pad passes more slowly.")
    print("Offset is their latency minus the mean of the rising-edge flip-flops of the clock.")
    print()
    print(f"{'mode':<6} {'corner':<6} {'clock':<11} {'flip-flop':<50} {'latency':>8} {'offset':>7}")
    for (mode, corner), found in results.items():
        for sink in found["falling"]:
            rising = found["clocks"].get(sink["clock"])
            offset = sink["late"] - rising["mean"] if rising else float("nan")
            print(f"{mode:<6} {corner:<6} {sink['clock']:<11} {sink['pin']:<50} {sink['late']:>8.3f} {offset:>7.3f}")

    print()
    print("Rising-edge flip-flops by branch head (ns, late)")
    print()
    print(f"{'mode':<6} {'corner':<6} {'clock':<11} {'branch head':<62} {'flops':>6} {'min':>7} {'max':>7}")
    for (mode, corner), found in results.items():
        for (clock, head), figure in sorted(found["heads"].items()):
            print(f"{mode:<6} {corner:<6} {clock:<11} {head:<62} {figure['count']:>6} "
                  f"{figure['min']:>7.3f} {figure['max']:>7.3f}")
        for clock, count in sorted(found["other"].items()):
            print(f"{mode:<6} {corner:<6} {clock:<11} {'not judged in this mode':<62} {count:>6}")

print()
for item in failures:
    print(f"FAIL {item}")
if failures:
    print(f"CLOCK CHECK FAIL ({len(failures)} misses)")
    sys.exit(1)
print(f"CLOCK CHECK PASS (skew under {SKEW_LIMIT} ns for every clock, board insertion under {INSERTION_LIMIT} ns)")
