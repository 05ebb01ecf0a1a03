#!/usr/bin/env python3
# =============================================================================
# bist_sim.py
# Memory BIST simulation of the final netlist
# =============================================================================
#
# Run with: python3 scripts/bist_sim.py [options]

import argparse
import os
import runpy
import sys
import time

from netlist_sim import LIBERTY, RESULTS, ROOT, cell_models, run, verilator_binary, write_netlist

BENCH = [
    os.path.join(ROOT, "tests/shift/shift_cells.v"),
    os.path.join(ROOT, "tb/sram_model.sv"),
    os.path.join(ROOT, "tests/bist/bist_tb.sv"),
]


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
        netlist = write_netlist(arguments.database, arguments.work)
    if not os.path.isfile(netlist):
        raise FileNotFoundError(f"{netlist} not found")
    print(f"netlist {os.path.relpath(netlist, ROOT)}")
    for path in LIBERTY + BENCH:
        if not os.path.isfile(path):
            raise FileNotFoundError(f"{path} not found")

    # Cell functions from Liberty, clock gate from the bench's models
    cells = cell_models(arguments.work)

    # Zero-delay build
    binary = verilator_binary(arguments.work, "bist_tb", "bist_sim",
                              [cells, netlist] + BENCH, arguments.jobs)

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
