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
import runpy
import sys
import time

from netlist_sim import RESULTS, ROOT, cell_models, run, verilator_binary, write_netlist

CHAINS = 16
BENCH = [
    os.path.join(ROOT, "tests/shift/shift_cells.v"),
    os.path.join(ROOT, "tb/sram_model.sv"),
    os.path.join(ROOT, "tests/shift/shift_tb.sv"),
]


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


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--stage", choices=["final", "place"], default="final",
                    help="final reads 6_final.v, place writes the netlist from 3_5_place_dp.odb")
parser.add_argument("--database", help="database to write the netlist from, physical cells included")
parser.add_argument("--netlist", help="netlist to simulate")
parser.add_argument("--chains", default=os.path.join(RESULTS, "bologna.chains"))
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

    # Cell functions from Liberty
    cells = cell_models(arguments.work)

    # Zero-delay simulation, so every flip-flop of a group takes its data on
    # the same edge regardless of its place in the clock network. Timing of
    # the shift is left to the shift mode's static timing.
    binary = verilator_binary(arguments.work, "shift_tb", "shift_sim",
                              [cells, netlist] + BENCH, arguments.jobs)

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
