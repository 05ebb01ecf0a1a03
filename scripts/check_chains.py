# =============================================================================
# check_chains.py
# Scan chains and groups against the database
# =============================================================================
#
# Run with: openroad -python -exit scripts/check_chains.py [options]

import argparse
import collections
import os
import re
import runpy
import sys

import odb

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
RESULTS = os.path.join(ROOT, "build/flow/results/ihp-sg13g2/bologna/base")

# -----------------------------------------------------------------------------
# Targets from the specification
# -----------------------------------------------------------------------------

CHAINS = 16
GROUPS = 4
SHIFT_PERIOD = 40.0
GROUP_STEP = 10.0
SECTIONS = ("summary", "ports", "flip-flops")
PLAIN_FLOPS = re.compile(r"u_core\.u_clock_control\.phase\[\d\]")
FIRST_STAGE = re.compile(r"\.stage1(\$|$)")

# Mode pins in shift
SHIFT_PINS = {"test_mode": 1, "scan_enable": 1, "bist_mode": 0}


def scan_in_port(chain):
    return f"lane{chain // 4}_data[{chain % 4}]"


def scan_out_port(chain):
    return f"host_data[{chain}]"


def scan_out_cell(chain):
    return f"u_core.g_chain[{chain}].u_scan_out.u_cell"


# -----------------------------------------------------------------------------
# Common functions
# -----------------------------------------------------------------------------

failures = []
passes = []
notes = []


def check(item, ok, detail=""):
    if ok:
        passes.append(item)
    else:
        failures.append(f"{item}: {detail}")


def load(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"{path} not found")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    return db.getChip().getBlock()


def clean(name):
    return name.replace("\\", "")


def first_few(items, count=3):
    items = list(items)
    return ", ".join(str(i) for i in items[:count]) + (f" and {len(items) - count} more" if len(items) > count else "")


def is_flop(master):
    return re.match(r"sg13g2_s?df", master.getName()) is not None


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
    """The output that drives an input through buffers and inverters, and
    the number of inversions on the way."""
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
    """The port of a pad whose core-side output is given, or None."""
    inst = out.getInst()
    if not inst.getMaster().isPad() or out.getMTerm().getName() != "p2c":
        return None
    net = inst.findITerm("pad").getNet()
    bterms = list(net.getBTerms()) if net else []
    return bterms[0].getName() if bterms else None


# -----------------------------------------------------------------------------
# Chain file
# -----------------------------------------------------------------------------

def read_chain_file(text):
    sections = {}
    current = None
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.fullmatch(r"\[(.+)\]", line)
        if match:
            current = match.group(1)
            if current in sections:
                raise ValueError(f"section [{current}] appears twice")
            sections[current] = []
        elif current is None:
            raise ValueError(f"line {number} stands before any section")
        else:
            sections[current].append((number, line.split()))
    missing = [s for s in SECTIONS if not sections.get(s)]
    if missing:
        raise ValueError(f"section {', '.join(f'[{s}]' for s in missing)} missing or empty")

    summary = {}
    for number, fields in sections["summary"]:
        if len(fields) != 2 or not fields[1].isdigit():
            raise ValueError(f"line {number}: summary entry is not a name and a count")
        summary[fields[0]] = int(fields[1])

    ports = {}
    for number, fields in sections["ports"]:
        if len(fields) != 4 or not fields[0].isdigit():
            raise ValueError(f"line {number}: port entry is not chain, scan-in, scan-out pin, scan-out")
        ports[int(fields[0])] = {"scan_in": fields[1], "pin": fields[2], "scan_out": fields[3]}

    rows = []
    for number, fields in sections["flip-flops"]:
        if len(fields) != 7 or not all(f.isdigit() for f in fields[:3]):
            raise ValueError(f"line {number}: flip-flop entry is not chain, order, group, edge, in, out, name")
        rows.append({"chain": int(fields[0]), "order": int(fields[1]), "group": int(fields[2]),
                     "edge": fields[3], "in": fields[4], "out": fields[5], "name": fields[6]})
    return summary, ports, rows


# -----------------------------------------------------------------------------
# Groups from the clock network
# -----------------------------------------------------------------------------

def group_gates(block):
    gates = {}
    for group in range(GROUPS):
        inst = block.findInst(f"u_core.u_clock_control.u_group_gate{group}.u_cell")
        if inst is None:
            raise RuntimeError(f"group gate {group} not found")
        gates[inst.getName()] = group
    return gates


def static_value(iterm):
    out, inversions = source(iterm)
    port = pad_port(out) if out else None
    if port not in SHIFT_PINS:
        return None
    return SHIFT_PINS[port] ^ (inversions % 2)


def clock_group(inst, gates):
    """Group and edge of a flip-flop, followed from its clock pin to a group
    gate through buffers, inverters and clock multiplexers held by the mode
    pins. None where the clock comes from elsewhere."""
    iterm = inst.findITerm("CLK")
    inversions = 0
    while True:
        out, more = source(iterm)
        inversions += more
        if out is None:
            return None
        cell = out.getInst()
        if cell.getName() in gates:
            return gates[cell.getName()], "falling" if inversions % 2 else "rising"
        if not cell.getMaster().getName().startswith("sg13g2_mux2"):
            return None
        select = static_value(cell.findITerm("S"))
        if select is None:
            return None
        iterm = cell.findITerm("A1" if select else "A0")


def shift_time(group, edge):
    """When in the shift cycle a flip-flop takes its data."""
    return group * GROUP_STEP + (GROUP_STEP / 2 if edge == "falling" else 0.0)


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def check_summary(summary, ports, rows):
    check("chain count", summary.get("chains") == CHAINS and sorted(ports) == list(range(CHAINS)),
          f"summary gives {summary.get('chains')}, ports list chains {first_few(sorted(ports))}")
    check("group count", summary.get("groups") == GROUPS, f"summary gives {summary.get('groups')}")
    check("flip-flop count", summary.get("flip-flops") == len(rows),
          f"summary gives {summary.get('flip-flops')}, the file lists {len(rows)}")


def build_chains(rows):
    chains = collections.defaultdict(list)
    for row in rows:
        chains[row["chain"]].append(row)
    broken = []
    for chain, members in chains.items():
        members.sort(key=lambda r: r["order"])
        if [r["order"] for r in members] != list(range(len(members))):
            broken.append(chain)
    check("orders complete", not broken, f"chains {first_few(broken)} skip or repeat an order")
    strange = sorted(set(chains) - set(range(CHAINS)))
    check("chain numbers", not strange, f"chains {first_few(strange)} do not exist")
    return chains


def check_lengths(chains):
    lengths = {c: len(chains.get(c, [])) for c in range(CHAINS)}
    check("chain lengths within one", max(lengths.values()) - min(lengths.values()) <= 1,
          f"lengths from {min(lengths.values())} (chain {min(lengths, key=lengths.get)}) "
          f"to {max(lengths.values())} (chain {max(lengths, key=lengths.get)})")
    return lengths


def check_membership(block, rows):
    flops = {clean(i.getName()): i for i in block.getInsts() if is_flop(i.getMaster())}
    scan = {n for n, i in flops.items() if i.getMaster().getName().startswith("sg13g2_sdf")}
    plain = set(flops) - scan
    check("plain flip-flops are the phase counter", len(plain) == 2 and all(PLAIN_FLOPS.search(n) for n in plain),
          f"plain: {first_few(sorted(plain))}")

    listed = collections.Counter(r["name"] for r in rows)
    twice = sorted(n for n, k in listed.items() if k > 1)
    unknown = sorted(n for n in listed if n not in scan)
    absent = sorted(scan - set(listed))
    check("no flip-flop in two places", not twice, f"{len(twice)} listed more than once: {first_few(twice)}")
    check("every listed flip-flop is a scan flip-flop", not unknown,
          f"{len(unknown)} not in the database as scan flip-flops: {first_few(unknown)}")
    check("every scan flip-flop in a chain", not absent,
          f"{len(absent)} in no chain: {first_few(absent)}")
    return flops


def check_groups(block, flops, chains, lengths):
    gates = group_gates(block)
    wrong = []
    unknown = []
    totals = collections.Counter()
    for chain, members in chains.items():
        for row in members:
            inst = flops.get(row["name"])
            if inst is None:
                continue
            found = clock_group(inst, gates)
            if found is None:
                unknown.append(row["name"])
            elif found != (row["group"], row["edge"]):
                wrong.append(f"{row['name']} is group {found[0]} {found[1]}, listed {row['group']} {row['edge']}")
            totals[row["group"]] += 1
    check("every scan flip-flop on a group clock", not unknown,
          f"{len(unknown)} clocked from elsewhere: {first_few(unknown)}")
    check("groups as clocked", not wrong, f"{len(wrong)} differ: {first_few(wrong)}")

    # A quarter of each chain in each group
    uneven = []
    for chain in range(CHAINS):
        length = lengths[chain]
        share = collections.Counter(r["group"] for r in chains.get(chain, []))
        for group in range(GROUPS):
            if share[group] not in (length // GROUPS, -(-length // GROUPS)):
                uneven.append(f"chain {chain} has {share[group]} of {length} in group {group}")
    check("a quarter of each chain in each group", not uneven, first_few(uneven))
    return totals


def check_order(chains):
    forward = []
    for chain, members in sorted(chains.items()):
        if members and (members[0]["group"] != GROUPS - 1 or members[-1]["group"] != 0):
            forward.append(f"chain {chain} runs from group {members[0]['group']} to group {members[-1]['group']}")
        for sender, receiver in zip(members, members[1:]):
            same_clock = (sender["group"], sender["edge"]) == (receiver["group"], receiver["edge"])
            sent = shift_time(sender["group"], sender["edge"])
            taken = shift_time(receiver["group"], receiver["edge"])
            if receiver["group"] > sender["group"] or not (same_clock or taken < sent):
                forward.append(f"chain {chain} at {receiver['order']}: group {sender['group']} {sender['edge']} "
                               f"to group {receiver['group']} {receiver['edge']}")
    check("no forward step, groups in order 3, 2, 1, 0", not forward, f"{len(forward)} forward steps: {first_few(forward)}")


def check_ends(chains):
    ending = [f"chain {c} ends on {m[-1]['name']}" for c, m in sorted(chains.items())
              if m and FIRST_STAGE.search(m[-1]["name"])]
    check("no chain ends on a synchronizer's first stage", not ending, first_few(ending))


def check_links(block, flops, chains, ports):
    """Scan-in, every link and scan-out as wired in the database."""
    broken = []
    wrong_in = []
    wrong_out = []
    for chain in range(CHAINS):
        members = chains.get(chain, [])
        port = ports.get(chain, {})
        if port.get("scan_in") != scan_in_port(chain) or port.get("scan_out") != scan_out_port(chain) \
                or port.get("pin") != scan_out_cell(chain) + "/A":
            wrong_in.append(f"chain {chain} listed with {port}")
        if not members:
            continue

        # Scan-in from the lane pad
        first = flops.get(members[0]["name"])
        if first is not None:
            out, inversions = source(first.findITerm(members[0]["in"]))
            port_name = pad_port(out) if out else None
            if port_name != scan_in_port(chain) or inversions % 2:
                wrong_in.append(f"chain {chain} starts from {port_name}, not {scan_in_port(chain)}")

        # Each flip-flop from the one before
        for sender, receiver in zip(members, members[1:]):
            a, b = flops.get(sender["name"]), flops.get(receiver["name"])
            if a is None or b is None:
                continue
            out, inversions = source(b.findITerm(receiver["in"]))
            if out is None or out.getInst().getName() != a.getName() \
                    or out.getMTerm().getName() != sender["out"] or inversions % 2:
                got = f"{clean(out.getInst().getName())}/{out.getMTerm().getName()}" if out else "nothing"
                broken.append(f"chain {chain} at {receiver['order']} takes {got}")

        # Scan-out buffer from the last flip-flop, and on to its host pad
        buffer = block.findInst(scan_out_cell(chain).replace("[", "\\[").replace("]", "\\]")) \
            or block.findInst(scan_out_cell(chain))
        last = flops.get(members[-1]["name"])
        if buffer is None:
            wrong_out.append(f"chain {chain} has no scan-out buffer")
            continue
        out, inversions = source(buffer.findITerm("A"))
        if last is not None and (out is None or out.getInst().getName() != last.getName() or inversions % 2):
            got = clean(out.getInst().getName()) if out else "nothing"
            wrong_out.append(f"chain {chain} scan-out takes {got}, not {members[-1]['name']}")
        if scan_out_port(chain) not in pads_reached(buffer):
            wrong_out.append(f"chain {chain} scan-out buffer does not reach {scan_out_port(chain)}")

    check("scan-in from the lane pads", not wrong_in, first_few(wrong_in))
    check("every link wired as listed", not broken, f"{len(broken)} links differ: {first_few(broken)}")
    check("scan-out to the host pads", not wrong_out, first_few(wrong_out))


def pads_reached(inst, depth=6):
    """Output pads reached forward through logic within a few cells."""
    reached = set()
    frontier = [inst]
    for _ in range(depth):
        following = []
        for cell in frontier:
            for iterm in cell.getITerms():
                if not iterm.isOutputSignal() or iterm.getNet() is None:
                    continue
                for load in iterm.getNet().getITerms():
                    target = load.getInst()
                    if load.isOutputSignal() or is_flop(target.getMaster()):
                        continue
                    if target.getMaster().isPad():
                        net = target.findITerm("pad").getNet()
                        reached.update(b.getName() for b in (net.getBTerms() if net else []))
                    else:
                        following.append(target)
        frontier = following
    return reached


# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------

SCAN_ENABLE_GATE = "u_scan_enable_gate"
ENABLE_PADS = ("test_mode", "scan_enable")
LOGIC = re.compile(r"sg13g2_(n?)(and|or)(\d)b?_\d+$")
REGISTER = re.compile(r"sg13g2_(s?dl[hl]|dllr|s?lgcp)")
FUNCTIONS = {0b1000: "test_mode AND scan_enable", 0b1010: "scan_enable alone", 0b1100: "test_mode alone",
             0b0000: "constant 0", 0b1111: "constant 1", 0b1110: "test_mode OR scan_enable"}


class Cone(Exception):
    pass


def pad_value(port):
    """Truth table of a mode pad over the four combinations, bit 2 * test_mode
    + scan_enable."""
    return 0b1100 if port == "test_mode" else 0b1010


def net_value(net, memo, cells, path=()):
    """Truth table of a net over test_mode and scan_enable, with the cells of
    its cone added to cells. Raises Cone where the cone reaches anything but
    those two pads and the cells that evaluate."""
    if net is None:
        raise Cone("an open input")
    key = net.getId()
    if key in memo:
        value, cone = memo[key]
        cells |= cone
        return value
    if key in path:
        raise Cone(f"a loop through {clean(net.getName())}")

    out = driver(net)
    if out is None:
        ports = [b.getName() for b in net.getBTerms()]
        raise Cone(f"port {ports[0]}" if ports else f"undriven net {clean(net.getName())}")
    inst = out.getInst()
    master = inst.getMaster()
    name = master.getName()
    own_cells = {inst.getName()}

    port = pad_port(out)
    logic = LOGIC.match(name)
    if port is not None:
        if port not in ENABLE_PADS:
            raise Cone(f"the {port} pad")
        own_cells = set()
        value = pad_value(port)
    elif master.isPad():
        raise Cone(f"pad {clean(inst.getName())} ({name})")
    elif is_flop(master) or REGISTER.match(name):
        raise Cone(f"register {clean(inst.getName())} ({name})")
    elif name.startswith("sg13g2_tie"):
        raise Cone(f"constant {clean(inst.getName())} ({name})")
    elif is_buffer(master) or is_inverter(master) or logic:
        inputs = [i for i in inst.getITerms() if i.isInputSignal()]
        values = []
        for iterm in inputs:
            value = net_value(iterm.getNet(), memo, own_cells, path + (key,))
            values.append(value ^ 0b1111 if iterm.getMTerm().getName().endswith("_N") else value)
        if logic:
            if len(values) != int(logic.group(3)):
                raise Cone(f"{clean(inst.getName())} ({name}) with {len(values)} inputs")
            value = 0b1111 if logic.group(2) == "and" else 0b0000
            for each in values:
                value = value & each if logic.group(2) == "and" else value | each
            if logic.group(1):
                value ^= 0b1111
        elif len(values) != 1:
            raise Cone(f"{clean(inst.getName())} ({name}) with {len(values)} inputs")
        else:
            value = values[0] ^ (0b1111 if is_inverter(master) else 0)
    else:
        raise Cone(f"unknown cell {clean(inst.getName())} ({name})")

    memo[key] = (value, own_cells)
    cells |= own_cells
    return value


def describe(value):
    return FUNCTIONS.get(value, f"the table {value:04b} (test_mode, scan_enable 11, 10, 01, 00)")


def check_scan_enable(block, flops):
    """Every scan enable is the AND of the test_mode and scan_enable pads,
    through the one gate that the flow puts ahead of the scan enable tree."""
    gate = block.findInst(SCAN_ENABLE_GATE)
    gate_name = gate.getMaster().getName() if gate else None
    check("scan enable gate", gate is not None and re.fullmatch(r"sg13g2_and2_\d+", gate_name) is not None,
          f"no instance {SCAN_ENABLE_GATE}" if gate is None else f"{SCAN_ENABLE_GATE} is a {gate_name}, not an AND2")

    memo = {}
    cone = set()
    wrong = collections.defaultdict(list)
    pins = 0
    for name, inst in sorted(flops.items()):
        sce = inst.findITerm("SCE")
        if sce is None:
            continue
        pins += 1
        cells = set()
        try:
            value = net_value(sce.getNet(), memo, cells)
        except Cone as error:
            wrong[("reaches", "reach", str(error))].append(name)
            continue
        cone |= cells
        if value != 0b1000:
            wrong[("follows", "follow", describe(value))].append(name)
        elif gate is not None and gate.getName() not in cells:
            wrong[("bypasses", "bypass", SCAN_ENABLE_GATE)].append(name)

    masters = collections.Counter(block.findInst(c).getMaster().getName() for c in cone)
    sides = []
    for pin in ("A", "B") if gate is not None else ():
        side = set()
        try:
            net_value(gate.findITerm(pin).getNet(), memo, side)
        except Cone:
            continue
        sides.append(f"{len(side)} on {pin}")
    notes.append(f"scan enable: {pins} SCE pins, cone of {len(cone)} cells "
                 f"({', '.join(f'{k} {m}' for m, k in sorted(masters.items()))})"
                 + (f", cells between the pads and {SCAN_ENABLE_GATE}: {' and '.join(sides)}" if sides else ""))

    differ = sum(len(names) for names in wrong.values())
    detail = "; ".join(f"{len(names)} {plural if len(names) > 1 else single} {what}, among them {first_few(names, 2)}"
                       for (single, plural, what), names in sorted(wrong.items(), key=lambda item: -len(item[1])))
    check("scan enable is test_mode AND scan_enable", pins > 0 and not wrong,
          f"{differ} of {pins} SCE pins differ: {detail}" if pins else "no SCE pin found")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--chains", default=os.path.join(RESULTS, "bologna.chains"))
parser.add_argument("--database", default=os.path.join(RESULTS, "3_5_place_dp.odb"))
parser.add_argument("--case", help="test case that spoils the inputs before the checks")
arguments = parser.parse_args(sys.argv[1:])

totals = collections.Counter()
lengths = {}
try:
    case = runpy.run_path(arguments.case) if arguments.case else {}
    for key, value in case.get("arguments", {}).items():
        setattr(arguments, key, os.path.join(ROOT, value))

    if not os.path.isfile(arguments.chains):
        raise FileNotFoundError(f"{arguments.chains} not found")
    text = open(arguments.chains).read()
    block = load(arguments.database)
    if "spoil_text" in case:
        text = case["spoil_text"](text)
    summary, ports, rows = read_chain_file(text)
    # A case rewires flip-flops, and the spares of release 1.2 are
    # dont_touch, which the database refuses to rewire
    if "spoil" in case:
        for inst in block.getInsts():
            inst.setDoNotTouch(False)
        case["spoil"](block, rows)

    check_summary(summary, ports, rows)
    chains = build_chains(rows)
    lengths = check_lengths(chains)
    flops = check_membership(block, rows)
    totals = check_groups(block, flops, chains, lengths)
    check_order(chains)
    check_ends(chains)
    check_links(block, flops, chains, ports)
    check_scan_enable(block, {n: i for n, i in flops.items() if i.getMaster().getName().startswith("sg13g2_sdf")})
except Exception as error:
    failures.append(f"check could not run: {error}")

if lengths:
    print(f"chains: lengths {min(lengths.values())} to {max(lengths.values())}, "
          f"groups 3 to 0 hold {', '.join(str(totals[g]) for g in range(GROUPS - 1, -1, -1))}")
for item in passes:
    print(f"PASS {item}")
for item in notes:
    print(f"NOTE {item}")
for item in failures:
    print(f"FAIL {item}")
if failures:
    print(f"CHAIN CHECK FAIL ({len(failures)} of {len(passes) + len(failures)})")
    sys.exit(1)
print(f"CHAIN CHECK PASS ({len(passes)} checks)")
