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
MODES = {"func": FUNC_CLOCKS, "bist": FUNC_CLOCKS, "shift": SHIFT_CLOCKS, "capture": ("core_clk",)}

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
    that does not parse, a table without its end line, or one that lacks the
    rows of a flip-flop or SRAM clock pin that the database has, stops the
    check."""
    with open(require(path)) as table:
        text = table.read()
    if spoil:
        text = spoil(text)
    data = {"sinks": [], "edges": {}, "pads": {}, "macros": [], "flops": None, "macro pins": None}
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
            elif fields[0] == "macro" and len(fields) == 3:
                data["macros"].append(fields[2].split())
            elif fields[0] == "clock" and len(fields) == 4:
                data["edges"][fields[1]] = {"rise": float(fields[2]), "fall": float(fields[3])}
            elif fields[0] == "pad" and len(fields) == 4:
                data["pads"][fields[1]] = float(fields[2])
            elif fields[0] == "end" and len(fields) == 3:
                data["flops"] = int(fields[1])
                data["macro pins"] = int(fields[2])
            else:
                raise ValueError
        except ValueError:
            raise ValueError(f"{path} line {number} does not parse: {line.strip()}") from None
    if data["flops"] is None:
        raise ValueError(f"{path} ends early")

    flops = len({s["pin"] for s in data["sinks"] if s["kind"] == "flop"})
    if flops != data["flops"]:
        raise ValueError(f"{path} lists {flops} flip-flops of {data['flops']}")
    listed = [pin for pins in data["macros"] for pin in pins]
    rows = {s["pin"] for s in data["sinks"] if s["kind"] == "macro"}
    missing = [pin for pin in listed if pin not in rows]
    if not data["macros"] or len(listed) != data["macro pins"] or missing or rows - set(listed):
        raise ValueError(f"{path} lists {len(rows)} SRAM clock pins of {data['macro pins']} "
                         f"on {len(data['macros'])} macros"
                         + (f", without the rows of {', '.join(missing[:2])}" if missing else ""))
    return data


# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

KINDS = ("rising flip-flops", "falling flip-flops", "SRAM clock pins")


def kind_of(sink):
    if sink["kind"] == "macro":
        return KINDS[2]
    return KINDS[1] if sink["edge"] == "fall" else KINDS[0]


def macro_clock(mode, pin):
    """The clock that an SRAM clock pin takes in a mode. Port B of the output
    buffers reads on the board clock in func and on the core clock in bist,
    and every macro clock is gated off in shift and capture."""
    if mode not in ("func", "bist"):
        return None
    if mode == "func" and ".u_output_buffer." in pin and pin.rsplit("/", 1)[-1].startswith("B_"):
        return "board_clk"
    return "core_clk"


def spread(sinks):
    late = [s["late"] for s in sinks]
    early = [s["early"] for s in sinks]
    first = min(sinks, key=lambda s: s["late"])
    last = max(sinks, key=lambda s: s["late"])
    return {"count": len(late), "min": min(late), "mean": statistics.fmean(late), "max": max(late),
            "skew": max(late) - min(late), "early skew": max(early) - min(early),
            "first": first, "last": last,
            "kinds": collections.Counter(kind_of(s) for s in sinks)}


def figures(mode, data):
    """Latency of every clock sink from the source edge that clocks it,
    gathered by clock, by kind of sink and by branch head."""
    by_clock = collections.defaultdict(list)
    by_kind = collections.defaultdict(list)
    by_head = collections.defaultdict(list)
    found = {"unclocked": [], "misplaced": [], "other": collections.Counter(), "gated": 0, "pads": data["pads"]}

    clocks = collections.defaultdict(list)
    for sink in data["sinks"]:
        if sink["clock"] is not None:
            clocks[sink["pin"]].append(sink["clock"])
    for pin in sorted({s["pin"] for s in data["sinks"] if s["kind"] == "macro"}):
        expected = macro_clock(mode, pin)
        if clocks[pin] != ([expected] if expected else []):
            found["misplaced"].append(f"{pin} on {' and '.join(clocks[pin]) or 'no clock'}, "
                                      f"not {expected or 'gated off'}")
        elif expected is None:
            found["gated"] += 1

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
        if len(clocks[sink["pin"]]) > 1:
            if sink["kind"] == "flop" and clock == clocks[sink["pin"]][0]:
                found["unclocked"].append(f"{sink['pin']} (more than one clock)")
        elif clock not in MODES[mode]:
            found["other"][(clock, kind_of(sink))] += 1
        else:
            by_clock[(clock, sink["edge"])].append(latency)
            by_kind[(clock, kind_of(sink))].append(latency)
            by_head[(clock, sink["head"], kind_of(sink))].append(latency)

    # Skew is the spread of one source edge over the sinks that it clocks:
    # the rising edge reaches the rising-edge flip-flops and the SRAM clock
    # pins, the falling edge the falling-edge flip-flops. The two edges pass
    # the clock pad in different times, which the kinds table shows.
    found["clocks"] = {}
    for clock in MODES[mode]:
        found["clocks"][(clock, "rise")] = spread(by_clock[(clock, "rise")]) if by_clock[(clock, "rise")] else None
        if by_clock[(clock, "fall")]:
            found["clocks"][(clock, "fall")] = spread(by_clock[(clock, "fall")])
    found["insertion"] = {clock: spread(by_clock[(clock, "rise")] + by_clock[(clock, "fall")])
                          for clock in MODES[mode] if by_clock[(clock, "rise")]}
    found["kinds"] = {key: spread(sinks) for key, sinks in by_kind.items()}
    found["heads"] = {key: spread(sinks) for key, sinks in by_head.items()}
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


def place(sink):
    return f"{kind_of(sink)[:-1]} {sink['pin']} at {sink['late']:.3f}"


if results:
    scales = ", ".join(f"{c} {CORNERS[c]['capacitance']:.2f}" for c in arguments.corners)
    print("Every clock sink: rising- and falling-edge flip-flops and SRAM clock pins, judged by the")
    print("source edge that clocks them")
    print("Clock latency in ns from the source edge that clocks each sink, including the board")
    print("driver that the constraints put on each clock pin. Late derate throughout. The early")
    print("column gives the skew at the early derate.")
    print(f"Parasitics {os.path.basename(arguments.spef)}, capacitance scaled by {scales}")
    print()
    print(f"{'mode':<6} {'corner':<6} {'clock':<11} {'edge':<5} {'flops':>6} {'SRAM':>5} {'min':>7} {'mean':>7} "
          f"{'max':>7} {'skew':>7} {'early':>7} {'limit':>6}  result")
    for (mode, corner), found in results.items():
        for (clock, edge), figure in found["clocks"].items():
            if figure is None:
                failures.append(f"{mode} {corner} {clock}: no clock sinks found")
                print(f"{mode:<6} {corner:<6} {clock:<11} {edge:<5} {0:>6} {0:>5} {'':>39} {SKEW_LIMIT:>6.3f}  FAIL")
                continue
            ok = figure["skew"] < SKEW_LIMIT
            if not ok:
                failures.append(f"{mode} {corner} {clock} skew {figure['skew']:.3f} ns not under {SKEW_LIMIT} ns "
                                f"on the {'rising' if edge == 'rise' else 'falling'} edge, from {place(figure['first'])} to {place(figure['last'])}")
            flops = figure["kinds"][KINDS[0]] + figure["kinds"][KINDS[1]]
            print(f"{mode:<6} {corner:<6} {clock:<11} {edge:<5} {flops:>6} {figure['kinds'][KINDS[2]]:>5} "
                  f"{figure['min']:>7.3f} {figure['mean']:>7.3f} {figure['max']:>7.3f} {figure['skew']:>7.3f} "
                  f"{figure['early skew']:>7.3f} {SKEW_LIMIT:>6.3f}  {verdict(ok)}")
        if found["unclocked"]:
            failures.append(f"{mode} {corner}: {len(found['unclocked'])} flip-flops without exactly one clock, "
                            f"{', '.join(found['unclocked'][:3])}")
        if found["misplaced"]:
            failures.append(f"{mode} {corner}: {len(found['misplaced'])} SRAM clock pins not on their clock, "
                            f"{', '.join(found['misplaced'][:2])}")

    print()
    print("Sinks of each kind (ns, late). Offset is the kind's mean minus that of the rising-edge")
    print("flip-flops of the clock.")
    print()
    print(f"{'mode':<6} {'corner':<6} {'clock':<11} {'kind':<19} {'count':>6} {'min':>7} {'mean':>7} {'max':>7} "
          f"{'offset':>7}")
    for (mode, corner), found in results.items():
        for clock in MODES[mode]:
            rising = found["kinds"].get((clock, KINDS[0]))
            for kind in KINDS:
                figure = found["kinds"].get((clock, kind))
                if figure is None:
                    continue
                offset = figure["mean"] - rising["mean"] if rising else float("nan")
                print(f"{mode:<6} {corner:<6} {clock:<11} {kind:<19} {figure['count']:>6} {figure['min']:>7.3f} "
                      f"{figure['mean']:>7.3f} {figure['max']:>7.3f} {offset:>7.3f}")
        if found["gated"]:
            print(f"{mode:<6} {corner:<6} {'-':<11} {'SRAM, gated off':<19} {found['gated']:>6}")
        for (clock, kind), count in sorted(found["other"].items()):
            print(f"{mode:<6} {corner:<6} {clock:<11} {kind:<19} {count:>6}  clock not judged in this mode")

    print()
    print("Board clock insertion delay, from the board_clk pin to every sink of the clock (ns)")
    print()
    print(f"{'mode':<6} {'corner':<6} {'pad out':>8} {'min':>7} {'mean':>7} {'max':>7} {'built':>7} {'limit':>6}  "
          f"result")
    for (mode, corner), found in results.items():
        board = found["insertion"].get("board_clk")
        if board is None:
            continue
        ok = board["max"] < INSERTION_LIMIT
        if not ok:
            failures.append(f"{mode} {corner} board_clk insertion {board['max']:.3f} ns not under {INSERTION_LIMIT} ns, "
                            f"at {place(board['last'])}")
        print(f"{mode:<6} {corner:<6} {found['pads'].get('board_clk', float('nan')):>8.3f} {board['min']:>7.3f} "
              f"{board['mean']:>7.3f} {board['max']:>7.3f} {INSERTION_BUILT:>7.3f} {INSERTION_LIMIT:>6.3f}  "
              f"{verdict(ok)}")

    print()
    print("Sinks by branch head (ns, late)")
    print()
    print(f"{'mode':<6} {'corner':<6} {'clock':<11} {'branch head':<62} {'kind':<19} {'count':>6} {'min':>7} "
          f"{'max':>7}")
    for (mode, corner), found in results.items():
        for (clock, head, kind), figure in sorted(found["heads"].items()):
            print(f"{mode:<6} {corner:<6} {clock:<11} {head:<62} {kind:<19} {figure['count']:>6} "
                  f"{figure['min']:>7.3f} {figure['max']:>7.3f}")

print()
for item in failures:
    print(f"FAIL {item}")
if failures:
    print(f"CLOCK CHECK FAIL ({len(failures)} misses)")
    sys.exit(1)
print(f"CLOCK CHECK PASS (skew under {SKEW_LIMIT} ns over every sink of every clock, "
      f"board insertion under {INSERTION_LIMIT} ns)")
