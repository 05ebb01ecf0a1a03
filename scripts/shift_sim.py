#!/usr/bin/env python3
# =============================================================================
# shift_sim.py
# Scan shift simulation of a stitched netlist
# =============================================================================
#
# Run with: python3 scripts/shift_sim.py [options]

import argparse
import collections
import hashlib
import os
import re
import runpy
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
RESULTS = os.path.join(ROOT, "build/flow/results/ihp-sg13g2/bologna/base")
CHAINS = 16

PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
LIBERTY = [
    f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
]
BENCH = [
    os.path.join(ROOT, "tests/shift/shift_cells.v"),
    os.path.join(ROOT, "tb/sram_model.sv"),
    os.path.join(ROOT, "tests/shift/shift_tb.sv"),
]


def run(step, command, log, timeout):
    start = time.time()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"{step} timed out after {timeout} s, see {log}")
    seconds = time.time() - start
    print(f"{step:<24} {seconds:7.1f} s   {os.path.relpath(log, ROOT)}")
    if result.returncode != 0:
        raise RuntimeError(f"{step} failed (exit {result.returncode}), see {log}")
    return seconds


def digest(paths, extra):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(path.encode())
        with open(path, "rb") as file:
            hasher.update(file.read())
    return hasher.hexdigest()


def chain_rows(path):
    """Rows of the [flip-flops] section: chain, order, group and instance."""
    if not os.path.isfile(path):
        raise FileNotFoundError(f"{path} not found")
    rows = []
    section = None
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        match = re.fullmatch(r"\[(.+)\]", line)
        if match:
            section = match.group(1)
        elif line and section == "flip-flops":
            fields = line.split()
            rows.append({"chain": int(fields[0]), "order": int(fields[1]),
                         "group": int(fields[2]), "name": fields[6]})
    return rows


def chain_lengths(rows, path):
    lengths = collections.Counter(row["chain"] for row in rows)
    if sorted(lengths) != list(range(CHAINS)):
        raise ValueError(f"{path} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return [lengths[chain] for chain in range(CHAINS)]


def write_netlist(database, work):
    if not os.path.isfile(database):
        raise FileNotFoundError(f"{database} not found")
    netlist = os.path.join(work, "bologna.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as file:
        file.write(f"read_db {database}\nwrite_verilog {netlist}\n")
    run("netlist", ["openroad", "-no_splash", "-exit", script],
        os.path.join(work, "write_netlist.log"), 600)
    return netlist


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--stage", choices=["final", "place"], default="final",
                    help="final reads 6_final.v, place writes the netlist from 3_5_place_dp.odb")
parser.add_argument("--database", help="database to write the netlist from, physical cells included")
parser.add_argument("--netlist", help="netlist to simulate")
parser.add_argument("--chains", default=os.path.join(ROOT, "flow/chains/bologna.chains"))
parser.add_argument("--work", default=os.path.join(ROOT, "build/shift"))
parser.add_argument("--cycles", type=int, help="shift cycles of the first window (default three times the longest chain)")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=600, help="seconds allowed for the simulation run")
parser.add_argument("--case", help="test case that spoils the inputs before the simulation")
arguments = parser.parse_args()

start = time.time()
lengths = []
try:
    case = runpy.run_path(arguments.case) if arguments.case else {}
    for key, value in case.get("arguments", {}).items():
        setattr(arguments, key, os.path.join(ROOT, value) if isinstance(value, str) else value)

    rows = chain_rows(arguments.chains)
    lengths = chain_lengths(rows, arguments.chains)
    os.makedirs(arguments.work, exist_ok=True)

    # Netlist of the chosen stage
    if arguments.netlist:
        netlist = arguments.netlist
    elif arguments.database:
        netlist = write_netlist(arguments.database, arguments.work)
    elif arguments.stage == "final":
        netlist = os.path.join(RESULTS, "6_final.v")
    else:
        netlist = write_netlist(os.path.join(RESULTS, "3_5_place_dp.odb"), arguments.work)
    if not os.path.isfile(netlist):
        raise FileNotFoundError(f"{netlist} not found")
    print(f"netlist {os.path.relpath(netlist, ROOT)}")

    # Spoiled copy for a test case
    if "spoil" in case:
        spoiled = os.path.join(arguments.work, "case_netlist.v")
        with open(spoiled, "w") as file:
            file.write(case["spoil"](open(netlist).read(), rows))
        netlist = spoiled

    # Cell functions from Liberty. Clock buffers, delay cells and pads come
    # out as buffers, and antenna and fill cells as empty modules. The clock
    # gate has no function there and comes from the bench's own models.
    cells = os.path.join(arguments.work, "liberty_cells.v")
    reads = "; ".join(f"read_liberty -ignore_miss_func {lib}" for lib in LIBERTY)
    run("cell models", ["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {cells}"],
        os.path.join(arguments.work, "cells.log"), 300)

    # Zero-delay simulation, so every flip-flop of a group takes its data on
    # the same edge regardless of its place in the clock network. Timing of
    # the shift is left to the shift mode's static timing.
    build = os.path.join(arguments.work, "obj")
    binary = os.path.join(build, "shift_sim")
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
    inputs = digest([cells, netlist] + BENCH, version)
    stamp = os.path.join(build, "inputs.sha256")
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == inputs:
        print(f"{'compile':<24}  inputs unchanged")
    else:
        if os.path.isfile(stamp):
            os.remove(stamp)
        run("compile", ["verilator", "--binary", "--timing", "-j", str(arguments.jobs),
                        "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                        "--x-initial", "unique",
                        "--top-module", "shift_tb", "--Mdir", build, "-o", "shift_sim",
                        cells, netlist] + BENCH,
            os.path.join(arguments.work, "compile.log"), 1800)
        with open(stamp, "w") as file:
            file.write(inputs)

    # Flip-flops start from random values, as after power-up
    plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    plusargs += [f"+seed={arguments.seed}", "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"]
    if arguments.cycles:
        plusargs.append(f"+cycles={arguments.cycles}")
    log = os.path.join(arguments.work, "shift.log")
    try:
        run("shift", [binary] + plusargs, log, arguments.timeout)
    finally:
        text = open(log).read() if os.path.isfile(log) else ""
        for line in text.splitlines():
            if line.startswith(("FIGURE", "ERROR", "FAIL", "SHIFT")):
                print(line)
    verdict = "SHIFT PASS" in text.splitlines() and "SHIFT FAIL" not in text
except Exception as error:
    print(f"FAIL shift simulation could not run: {error}")
    verdict = False

if lengths:
    print(f"chains of {min(lengths)} to {max(lengths)} flip-flops, {time.time() - start:.0f} s in all")
print("SHIFT SIMULATION PASS" if verdict else "SHIFT SIMULATION FAIL")
sys.exit(0 if verdict else 1)
