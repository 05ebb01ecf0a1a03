#!/usr/bin/env python3
# =============================================================================
# bist_sim.py
# Memory BIST simulation of the final netlist
# =============================================================================
#
# Run with: python3 scripts/bist_sim.py [options]

import argparse
import hashlib
import os
import runpy
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
RESULTS = os.path.join(ROOT, "build/flow/results/ihp-sg13g2/bologna/base")

PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
LIBERTY = [
    f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
]
BENCH = [
    os.path.join(ROOT, "tests/shift/shift_cells.v"),
    os.path.join(ROOT, "tb/sram_model.sv"),
    os.path.join(ROOT, "tests/bist/bist_tb.sv"),
]


def run(step, command, log, timeout):
    start = time.time()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"{step} timed out after {timeout} s, see {log}")
    print(f"{step:<24} {time.time() - start:7.1f} s   {os.path.relpath(log, ROOT)}")
    if result.returncode != 0:
        raise RuntimeError(f"{step} failed (exit {result.returncode}), see {log}")


def digest(paths, extra):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(path.encode())
        with open(path, "rb") as file:
            hasher.update(file.read())
    return hasher.hexdigest()


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default=os.path.join(RESULTS, "6_final.v"))
parser.add_argument("--database", help="database to write the netlist from, physical cells included")
parser.add_argument("--work", default=os.path.join(ROOT, "build/bist"))
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=900, help="seconds allowed for the simulation run")
parser.add_argument("--case", help="test case with SRAM faults or other inputs")
arguments = parser.parse_args()

start = time.time()
try:
    case = runpy.run_path(arguments.case) if arguments.case else {}
    for key, value in case.get("arguments", {}).items():
        setattr(arguments, key, os.path.join(ROOT, value) if isinstance(value, str) else value)
    os.makedirs(arguments.work, exist_ok=True)

    # Netlist
    netlist = arguments.netlist
    if arguments.database:
        if not os.path.isfile(arguments.database):
            raise FileNotFoundError(f"{arguments.database} not found")
        netlist = os.path.join(arguments.work, "bologna.v")
        script = os.path.join(arguments.work, "write_netlist.tcl")
        with open(script, "w") as file:
            file.write(f"read_db {arguments.database}\nwrite_verilog {netlist}\n")
        run("netlist", ["openroad", "-no_splash", "-exit", script],
            os.path.join(arguments.work, "write_netlist.log"), 600)
    if not os.path.isfile(netlist):
        raise FileNotFoundError(f"{netlist} not found")
    print(f"netlist {os.path.relpath(netlist, ROOT)}")
    for path in LIBERTY + BENCH:
        if not os.path.isfile(path):
            raise FileNotFoundError(f"{path} not found")

    # Cell functions from Liberty, clock gate from the bench's models
    cells = os.path.join(arguments.work, "liberty_cells.v")
    reads = "; ".join(f"read_liberty -ignore_miss_func {lib}" for lib in LIBERTY)
    run("cell models", ["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {cells}"],
        os.path.join(arguments.work, "cells.log"), 300)

    # Zero-delay build, kept while the netlist, bench and tool are unchanged
    build = os.path.join(arguments.work, "obj")
    binary = os.path.join(build, "bist_sim")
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
                        "--top-module", "bist_tb", "--Mdir", build, "-o", "bist_sim",
                        cells, netlist] + BENCH,
            os.path.join(arguments.work, "compile.log"), 1800)
        with open(stamp, "w") as file:
            file.write(inputs)

    # Flip-flops and memories start from random values, as after power-up
    plusargs = ["+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"]
    plusargs += case.get("plusargs", [])
    log = os.path.join(arguments.work, "bist.log")
    try:
        run("bist", [binary] + plusargs, log, arguments.timeout)
    finally:
        text = open(log).read() if os.path.isfile(log) else ""
        for line in text.splitlines():
            if line.startswith(("sram model", "march", "FIGURE", "ERROR", "FAIL", "BIST")):
                print(line)
    verdict = "BIST PASS" in text.splitlines() and "BIST FAIL" not in text
except Exception as error:
    print(f"FAIL memory BIST simulation could not run: {error}")
    verdict = False

print(f"{time.time() - start:.0f} s in all")
print("BIST SIMULATION PASS" if verdict else "BIST SIMULATION FAIL")
sys.exit(0 if verdict else 1)
