#!/usr/bin/env python3
# =============================================================================
# reset_sim.py
# Four-state reset simulation of the final netlist
# =============================================================================
#
# Run with: python3 scripts/reset_sim.py [options]

import argparse
import os
import re
import runpy
import sys
import time

from netlist_sim import PDK, RESULTS, ROOT, run

KIT = f"{PDK}/ihp-sg13g2/libs.ref"
CELL_MODEL = f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
MODELS = [
    CELL_MODEL,
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v",
    f"{KIT}/sg13g2_io/verilog/sg13g2_io.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
DELAYED_CELLS = os.path.join(ROOT, "tests/reset/reset_cells.v")
BENCH = os.path.join(ROOT, "tests/reset/reset_tb.v")
TOP = "reset_tb"


def sequential_cells(path):
    """Kit cells built on a flip-flop or latch primitive, clock gates aside."""
    cells = set()
    module = None
    for line in open(path):
        match = re.match(r"\s*module\s+(\w+)", line)
        if match:
            module = match.group(1)
        elif module and re.match(r"\s*ihp_(dff|latch)", line) and "lgcp" not in module:
            cells.add(module)
    return cells


def delayed_models(path):
    text = open(path).read()
    return set(re.findall(r"^module\s+delayed_(\w+)", text, re.MULTILINE))


def cell_types(netlist):
    return set(re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+\S", netlist, re.MULTILINE))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default=os.path.join(RESULTS, "6_final.v"))
parser.add_argument("--work", default=os.path.join(ROOT, "build/reset-sim"))
parser.add_argument("--case", help="test case that spoils a copy of the netlist")
parser.add_argument("--timeout", type=int, default=300, help="seconds for each tool")
parser.add_argument("--chip-id", help="ID register of the release, in hexadecimal (default: CHIP_ID of the RTL)")
arguments = parser.parse_args()

start = time.time()
verdict = False
try:
    if arguments.chip_id is None:
        package = open(os.path.join(ROOT, "rtl/bologna_pkg.sv")).read()
        match = re.search(r"CHIP_ID\s*=\s*16'h([0-9A-Fa-f]{4})\s*;", package)
        if match is None:
            raise ValueError("CHIP_ID not found in rtl/bologna_pkg.sv")
        arguments.chip_id = match.group(1)
    case = runpy.run_path(arguments.case) if arguments.case else {}
    for key, value in case.get("arguments", {}).items():
        setattr(arguments, key, value)

    for path in [arguments.netlist, DELAYED_CELLS, BENCH] + MODELS:
        if not os.path.isfile(path):
            raise FileNotFoundError(f"{path} not found")
    os.makedirs(arguments.work, exist_ok=True)
    print(f"netlist      {os.path.relpath(os.path.abspath(arguments.netlist), ROOT)}")

    netlist = open(arguments.netlist).read()
    if "spoil" in case:
        spoiled = case["spoil"](netlist)
        if spoiled == netlist:
            raise RuntimeError(f"case {arguments.case} changed nothing in the netlist")
        netlist = spoiled
        print(f"case         {os.path.relpath(os.path.abspath(arguments.case), ROOT)}")

    # Flip-flops to their delayed models
    used = cell_types(netlist)
    flops = sorted(used & sequential_cells(CELL_MODEL))
    missing = [cell for cell in flops if cell not in delayed_models(DELAYED_CELLS)]
    if missing:
        raise RuntimeError(f"no delayed model for {', '.join(missing)} in {DELAYED_CELLS}")
    count = 0
    for cell in flops:
        netlist, renamed = re.subn(rf"^(\s*){cell}(\s)", rf"\1delayed_{cell}\2", netlist, flags=re.MULTILINE)
        count += renamed
    print(f"flip-flops   {count} ({', '.join(flops)})")
    copy = os.path.join(arguments.work, "bologna.v")
    with open(copy, "w") as file:
        file.write(netlist)

    # FUNCTIONAL selects the kit SRAM's behavioural model. The bench's own
    # model (tb/sram_model.sv) chains string methods, which Icarus refuses.
    image = os.path.join(arguments.work, "reset.vvp")
    run("compile", ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", TOP, "-o", image,
                    f"-P{TOP}.CHIP_ID=16'h{arguments.chip_id}",
                    copy, DELAYED_CELLS, BENCH] + MODELS,
        os.path.join(arguments.work, "compile.log"), arguments.timeout, width=12)

    log = os.path.join(arguments.work, "reset.log")
    try:
        run("simulate", ["vvp", "-n", image], log, arguments.timeout, width=12)
    finally:
        lines = open(log).read().splitlines() if os.path.isfile(log) else []
        for line in lines:
            if line.startswith(("ERROR", "CHECKED", "NOT CHECKED", "RESET")):
                print(line)
    verdict = ("RESET PASS" in lines and not any(line.startswith(("ERROR", "RESET FAIL")) for line in lines))
except Exception as error:
    print(f"ERROR reset simulation could not run: {error}")

print(f"{time.time() - start:.0f} s in all")
print("RESET SIMULATION PASS" if verdict else "RESET SIMULATION FAIL")
sys.exit(0 if verdict else 1)
