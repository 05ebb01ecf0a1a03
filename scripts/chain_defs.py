# =============================================================================
# chain_defs.py
# Scan chain definitions traced from the final layout
# =============================================================================
#
# Run with: openroad -python -exit scripts/chain_defs.py --database ODB --output FILE

import argparse
import collections
import os
import re
import sys

import odb

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

CHAINS = 16
GROUPS = 4

# Mode pins in shift
SHIFT_PINS = {"test_mode": 1, "scan_enable": 1, "bist_mode": 0}


class TraceError(Exception):
    pass


def load(path):
    if not os.path.isfile(path):
        raise TraceError(f"{path} not found")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise TraceError(f"{path} holds no design")
    return db.getChip().getBlock()


def clean(name):
    return name.replace("\\", "")


def is_scan_flop(master):
    return master.getName().startswith("sg13g2_sdf")


def is_buffer(master):
    return re.match(r"sg13g2_(buf|dlygate)", master.getName()) is not None


def is_inverter(master):
    return re.match(r"sg13g2_inv_", master.getName()) is not None


def driver(net):
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def source(iterm):
    """Output behind an input through buffers and inverters, and the count
    of inversions on the way."""
    inversions = 0
    net = iterm.getNet()
    while True:
        out = driver(net)
        if out is None:
            return None, inversions
        master = out.getInst().getMaster()
        if is_inverter(master):
            inversions += 1
        elif not is_buffer(master):
            return out, inversions
        net = out.getInst().findITerm("A").getNet()


def pad_port(out):
    inst = out.getInst()
    if not inst.getMaster().isPad() or out.getMTerm().getName() != "p2c":
        return None
    net = inst.findITerm("pad").getNet()
    bterms = list(net.getBTerms()) if net else []
    return bterms[0].getName() if bterms else None


# -----------------------------------------------------------------------------
# Group of a flip-flop from its clock
# -----------------------------------------------------------------------------

def group_gates(block):
    gates = {}
    for group in range(GROUPS):
        inst = block.findInst(f"u_core.u_clock_control.u_group_gate{group}.u_cell")
        if inst is None:
            raise TraceError(f"group gate {group} not found")
        gates[inst.getName()] = group
    return gates


def static_value(iterm):
    out, inversions = source(iterm)
    port = pad_port(out) if out else None
    if port not in SHIFT_PINS:
        return None
    return SHIFT_PINS[port] ^ (inversions % 2)


def clock_group(inst, gates):
    """Group gate and edge behind a clock pin, through the tree and the
    clock multiplexers as the mode pins hold them in shift."""
    iterm = inst.findITerm("CLK")
    inversions = 0
    while True:
        out, more = source(iterm)
        inversions += more
        if out is None:
            break
        cell = out.getInst()
        if cell.getName() in gates:
            return gates[cell.getName()], "falling" if inversions % 2 else "rising"
        if not cell.getMaster().getName().startswith("sg13g2_mux2"):
            break
        select = static_value(cell.findITerm("S"))
        if select is None:
            break
        iterm = cell.findITerm("A1" if select else "A0")
    raise TraceError(f"{clean(inst.getName())} is on no group clock in shift")


# -----------------------------------------------------------------------------
# Chains, traced back from each scan-out buffer to its scan-in pad
# -----------------------------------------------------------------------------

def trace_chain(block, chain, limit):
    name = f"u_core.g_chain\\[{chain}\\].u_scan_out.u_cell"
    buffer = block.findInst(name) or block.findInst(clean(name))
    if buffer is None:
        raise TraceError(f"chain {chain} has no scan-out buffer")
    flops = []
    pin = buffer.findITerm("A")
    while True:
        out, inversions = source(pin)
        if out is None:
            raise TraceError(f"chain {chain} is open before {clean(pin.getInst().getName())}")
        if inversions % 2:
            raise TraceError(f"chain {chain} inverts before {clean(pin.getInst().getName())}")
        port = pad_port(out)
        if port is not None:
            flops.reverse()
            return port, buffer, flops
        inst = out.getInst()
        if not is_scan_flop(inst.getMaster()) or out.getMTerm().getName() != "Q":
            raise TraceError(f"chain {chain} takes {clean(inst.getName())}/{out.getMTerm().getName()}")
        flops.append(inst)
        if len(flops) > limit:
            raise TraceError(f"chain {chain} runs in a loop")
        pin = inst.findITerm("SCD")


def scan_out_port(buffer):
    """Output port that a scan-out buffer reaches through the host data
    multiplexer and the pad, followed forward over a few cells."""
    frontier = [buffer]
    for _ in range(6):
        following = []
        for cell in frontier:
            for iterm in cell.getITerms():
                if not iterm.isOutputSignal() or iterm.getNet() is None:
                    continue
                for load in iterm.getNet().getITerms():
                    target = load.getInst()
                    if load.isOutputSignal() or is_scan_flop(target.getMaster()):
                        continue
                    if target.getMaster().isPad():
                        net = target.findITerm("pad").getNet()
                        ports = [b.getName() for b in net.getBTerms()] if net else []
                        if ports:
                            return ports[0]
                    else:
                        following.append(target)
        frontier = following
    return None


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--database", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--placed", default=os.path.join(ROOT, "flow/chains/bologna.chains"),
                    help="chain file of placement, compared for information")
arguments = parser.parse_args(sys.argv[1:])

try:
    block = load(arguments.database)
    gates = group_gates(block)
    scan_flops = [i for i in block.getInsts() if is_scan_flop(i.getMaster())]

    chains = []
    for chain in range(CHAINS):
        scan_in, buffer, flops = trace_chain(block, chain, len(scan_flops))
        scan_out = scan_out_port(buffer)
        if scan_out is None:
            raise TraceError(f"chain {chain} reaches no output pad")
        members = [(clean(i.getName()), *clock_group(i, gates)) for i in flops]
        chains.append({"scan_in": scan_in, "pin": clean(buffer.getName()) + "/A", "scan_out": scan_out,
                       "flops": members})

    seen = collections.Counter(name for c in chains for name, _, _ in c["flops"])
    twice = [n for n, k in seen.items() if k > 1]
    if twice:
        raise TraceError(f"{len(twice)} flip-flops in two chains, first {twice[0]}")
    loose = [clean(i.getName()) for i in scan_flops if clean(i.getName()) not in seen]
    if loose:
        raise TraceError(f"{len(loose)} scan flip-flops in no chain, first {loose[0]}")
except TraceError as error:
    sys.exit(f"chain_defs: {error}")

# -----------------------------------------------------------------------------
# Chain file, in the sections of the placement's chain file
# -----------------------------------------------------------------------------

total = sum(len(c["flops"]) for c in chains)
lines = ["# bologna.chains",
         f"# Scan chains traced from {os.path.basename(arguments.database)}",
         "",
         "[summary]",
         f"{'chains':<12} {CHAINS:6d}",
         f"{'groups':<12} {GROUPS:6d}",
         f"{'flip-flops':<12} {total:6d}",
         "",
         "[ports]",
         f"# {'chain':<5} {'scan-in':<16} {'scan-out-pin':<40} scan-out"]
for number, chain in enumerate(chains):
    lines.append(f"  {number:<5d} {chain['scan_in']:<16} {chain['pin']:<40} {chain['scan_out']}")

lines += ["", "[lengths]", f"# {'chain':<5} {'length':>6} {'g3':>5} {'g2':>5} {'g1':>5} {'g0':>5}"]
for number, chain in enumerate(chains):
    share = collections.Counter(group for _, group, _ in chain["flops"])
    lines.append(f"  {number:<5d} {len(chain['flops']):6d} "
                 + " ".join(f"{share[g]:5d}" for g in range(GROUPS - 1, -1, -1)))

lines += ["", "[flip-flops]", f"# {'chain':<5} {'order':<5} {'group':<5} {'edge':<7} {'in':<5} {'out':<5} flip-flop"]
for number, chain in enumerate(chains):
    for order, (name, group, edge) in enumerate(chain["flops"]):
        lines.append(f"  {number:<5d} {order:<5d} {group:<5d} {edge:<7} {'SCD':<5} {'Q':<5} {name}")

with open(arguments.output, "w") as output:
    output.write("\n".join(lines) + "\n")

lengths = [len(c["flops"]) for c in chains]
print(f"chain_defs: {CHAINS} chains, {total} flip-flops, lengths {min(lengths)} to {max(lengths)}, "
      f"in {arguments.output}")

# Placement's chain file, compared for information. Buffers added on scan
# links after placement are passed by the trace and change no row.
if os.path.isfile(arguments.placed):
    placed = [line.split()[:4] for line in open(arguments.placed)
              if re.match(r"\s+\d+\s+\d+\s+\d+\s+(rising|falling)\s", line)]
    final = [line.split()[:4] for line in lines if re.match(r"\s+\d+\s+\d+\s+\d+\s+(rising|falling)\s", line)]
    placed_rows = {(r[0], r[1]): r for r in placed}
    differ = sum(1 for r in final if placed_rows.get((r[0], r[1])) != r)
    print(f"chain_defs: {differ} of {len(final)} flip-flop rows differ from {arguments.placed}")
