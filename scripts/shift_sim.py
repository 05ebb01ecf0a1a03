#!/usr/bin/env python3
# =============================================================================
# shift_sim.py
# Scan shift simulation of a stitched netlist
# =============================================================================
#
# Run with: python3 scripts/shift_sim.py [options]

import argparse
import collections
import os
import re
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


def run(step, command, log):
    start = time.time()
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    print(f"{step:<24} {seconds:7.1f} s   {os.path.relpath(log, ROOT)}")
    if result.returncode != 0:
        raise RuntimeError(f"{step} failed (exit {result.returncode}), see {log}")
    return seconds


def chain_lengths(path):
    """Flip-flops of each chain in the [flip-flops] section of the chain file."""
    if not os.path.isfile(path):
        raise FileNotFoundError(f"{path} not found")
    lengths = collections.Counter()
    section = None
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        match = re.fullmatch(r"\[(.+)\]", line)
        if match:
            section = match.group(1)
        elif line and section == "flip-flops":
            lengths[int(line.split()[0])] += 1
    if sorted(lengths) != list(range(CHAINS)):
        raise ValueError(f"{path} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return [lengths[chain] for chain in range(CHAINS)]


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--database", default=os.path.join(RESULTS, "3_5_place_dp.odb"),
                    help="stitched database to write the netlist from")
parser.add_argument("--netlist", help="netlist to simulate instead of one written from the database")
parser.add_argument("--chains", default=os.path.join(ROOT, "flow/chains/bologna.chains"))
parser.add_argument("--work", default=os.path.join(ROOT, "build/shift"))
parser.add_argument("--cycles", type=int, help="shift cycles (default three times the longest chain)")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--jobs", type=int, default=4)
arguments = parser.parse_args()

start = time.time()
lengths = []
try:
    lengths = chain_lengths(arguments.chains)
    os.makedirs(arguments.work, exist_ok=True)

    # Netlist from the stitched database
    netlist = arguments.netlist
    if netlist is None:
        if not os.path.isfile(arguments.database):
            raise FileNotFoundError(f"{arguments.database} not found")
        netlist = os.path.join(arguments.work, "bologna.v")
        script = os.path.join(arguments.work, "write_netlist.tcl")
        with open(script, "w") as file:
            file.write(f"read_db {arguments.database}\nwrite_verilog {netlist}\n")
        run("netlist", ["openroad", "-no_splash", "-exit", script],
            os.path.join(arguments.work, "write_netlist.log"))
    if not os.path.isfile(netlist):
        raise FileNotFoundError(f"{netlist} not found")

    # Cell functions from Liberty. The clock gate has no function there and
    # comes from the bench's own models.
    cells = os.path.join(arguments.work, "liberty_cells.v")
    reads = "; ".join(f"read_liberty -ignore_miss_func {lib}" for lib in LIBERTY)
    run("cell models", ["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {cells}"],
        os.path.join(arguments.work, "cells.log"))

    # Zero-delay simulation, so every flip-flop of a group takes its data on
    # the same edge regardless of its place in the clock network.
    build = os.path.join(arguments.work, "obj")
    run("compile", ["verilator", "--binary", "--timing", "-j", str(arguments.jobs),
                    "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                    "--top-module", "shift_tb", "--Mdir", build, "-o", "shift_sim",
                    cells, netlist] + BENCH,
        os.path.join(arguments.work, "compile.log"))

    plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    plusargs.append(f"+seed={arguments.seed}")
    if arguments.cycles:
        plusargs.append(f"+cycles={arguments.cycles}")
    log = os.path.join(arguments.work, "shift.log")
    try:
        run("shift", [os.path.join(build, "shift_sim")] + plusargs, log)
    finally:
        text = open(log).read() if os.path.isfile(log) else ""
        for line in text.splitlines():
            if line.startswith(("FIGURE", "ERROR", "SHIFT")):
                print(line)
    verdict = "SHIFT PASS" in text.splitlines() and "SHIFT FAIL" not in text
except Exception as error:
    print(f"shift simulation could not run: {error}")
    verdict = False

if lengths:
    print(f"chains of {min(lengths)} to {max(lengths)} flip-flops, {time.time() - start:.0f} s in all")
print("SHIFT SIMULATION PASS" if verdict else "SHIFT SIMULATION FAIL")
sys.exit(0 if verdict else 1)
