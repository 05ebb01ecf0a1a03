# =============================================================================
# netlist_sim.py
# Shared steps of the netlist simulations
# =============================================================================

import hashlib
import os
import subprocess
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
RESULTS = os.path.join(ROOT, "build/flow/results/ihp-sg13g2/bologna/base")

PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
LIBERTY = [
    f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
]


def run(step, command, log, timeout, width=24):
    start = time.time()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"{step} timed out after {timeout} s, see {log}")
    seconds = time.time() - start
    print(f"{step:<{width}} {seconds:7.1f} s   {os.path.relpath(log, ROOT)}")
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


# Clock buffers, delay cells and pads come out of Liberty as buffers, and
# antenna and fill cells as empty modules. The clock gate has no function
# there, so every bench brings its own model of it.
def cell_models(work):
    cells = os.path.join(work, "liberty_cells.v")
    reads = "; ".join(f"read_liberty -ignore_miss_func {lib}" for lib in LIBERTY)
    run("cell models", ["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {cells}"],
        os.path.join(work, "cells.log"), 300)
    return cells


# The build is kept while the sources and the Verilator version are unchanged
def verilator_binary(work, top, name, sources, jobs):
    build = os.path.join(work, "obj")
    binary = os.path.join(build, name)
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
    inputs = digest(sources, version)
    stamp = os.path.join(build, "inputs.sha256")
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == inputs:
        print(f"{'compile':<24}  inputs unchanged")
        return binary

    if os.path.isfile(stamp):
        os.remove(stamp)
    run("compile", ["verilator", "--binary", "--timing", "-j", str(jobs),
                    "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                    "--x-initial", "unique",
                    "--top-module", top, "--Mdir", build, "-o", name] + sources,
        os.path.join(work, "compile.log"), 1800)
    with open(stamp, "w") as file:
        file.write(inputs)
    return binary
