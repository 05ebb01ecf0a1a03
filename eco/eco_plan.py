# =============================================================================
# eco_plan.py
# Functional patch of the release database, as edits
# =============================================================================
#
# Run with: openroad -python -exit eco/eco_plan.py --database ODB --netlist JSON
#           --chains FILE --edits TCL --chains-out FILE --report FILE

import argparse
import collections
import os
import re
import sys

import odb

CHAINS = 16
GROUPS = 4
GROUP_STEP = 10.0
LEAF_FANOUT = 8
UNREACHABLE = 1e12
PREFIX = "eco1"

# Registers whose next state the RTL change touches: the read answer takes
# the new address and the new ID, and the lane status flags are new.
CHANGED = [
    re.compile(r"u_core\.u_control_regs\.spi_read_data\[\d+\]\$.*"),
    re.compile(r"u_core\.u_control_regs\.lane_status\[\d+\]\$.*"),
]

SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}


class PlanError(Exception):
    pass


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def clean(name):
    return name.replace("\\", "")


def tcl_name(name):
    return "{" + name + "}"


def is_boundary(cell_name, cell_type):
    """Cells that the patch keeps: registers, latches, clock gates, pads,
    memories and every instance that the RTL names."""
    if not re.fullmatch(r"_\d+_", cell_name):
        return True
    return re.match(r"sg13g2_(s?dfr|dll|s?lgcp|IOPad)|RM_", cell_type) is not None


def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def is_buffer(master):
    return re.match(r"sg13g2_(buf|dlygate)", master.getName()) is not None


def is_diode(master):
    return master.getName().startswith("sg13g2_antenna")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def root(net):
    """Net behind buffers, where a buffered tree starts."""
    while True:
        out = driver(net)
        if out is None or not is_buffer(out.getInst().getMaster()):
            return net
        net = out.getInst().findITerm("A").getNet()


def sinks(net):
    return [i for i in net.getITerms() if i.isInputSignal() and not is_diode(i.getInst().getMaster())]


# -----------------------------------------------------------------------------
# Patched netlist
# -----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        import json
        module = json.load(open(path))["modules"]["bologna"]
        self.cells = module["cells"]
        self.drivers = {}
        for name, cell in self.cells.items():
            for pin, direction in cell["port_directions"].items():
                if direction == "output":
                    for bit in cell["connections"][pin]:
                        self.drivers[bit] = (name, pin)
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.drivers[bit] = ("<port>", name if len(port["bits"]) == 1 else f"{name}[{index}]")
        self.bit_names = {}
        for name, entry in module["netnames"].items():
            bits = entry["bits"]
            for index, bit in enumerate(bits):
                if isinstance(bit, int) and (bit not in self.bit_names or entry.get("hide_name", 0) == 0):
                    self.bit_names[bit] = name if len(bits) == 1 else f"{name}[{index}]"

    def registers(self):
        return {n for n, c in self.cells.items() if re.match(r"sg13g2_s?dfr", c["type"])}

    def cone(self, bit, members, leaves):
        """Cells behind a bit up to the kept cells, and the leaves there."""
        stack = [bit]
        while stack:
            bit = stack.pop()
            if isinstance(bit, str):
                raise PlanError(f"constant {bit} inside a cone: the frozen synthesis ties constants to cells")
            if bit not in self.drivers:
                raise PlanError(f"bit {bit} ({self.bit_names.get(bit)}) has no driver")
            name, pin = self.drivers[bit]
            if name == "<port>" or is_boundary(name, self.cells[name]["type"]):
                leaves[bit] = (name, pin)
                continue
            if name in members:
                continue
            members.add(name)
            cell = self.cells[name]
            for input_pin, direction in cell["port_directions"].items():
                if direction == "input":
                    stack.extend(cell["connections"][input_pin])


# -----------------------------------------------------------------------------
# Chain file
# -----------------------------------------------------------------------------

def read_chains(path):
    header, ports, rows = [], [], []
    section = None
    for line in open(path).read().splitlines():
        stripped = line.split("#", 1)[0].strip()
        match = re.fullmatch(r"\[(.+)\]", stripped)
        if match:
            section = match.group(1)
            continue
        if not stripped:
            continue
        fields = stripped.split()
        if section == "ports":
            ports.append(line)
        elif section == "flip-flops":
            rows.append({"chain": int(fields[0]), "group": int(fields[2]), "edge": fields[3],
                         "in": fields[4], "out": fields[5], "name": fields[6]})
    chains = collections.defaultdict(list)
    for row in rows:
        chains[row["chain"]].append(row)
    return ports, chains


def shift_time(group, edge):
    return group * GROUP_STEP + (GROUP_STEP / 2 if edge == "falling" else 0.0)


def step_allowed(sender, receiver):
    same_clock = (sender["group"], sender["edge"]) == (receiver["group"], receiver["edge"])
    taken = shift_time(receiver["group"], receiver["edge"])
    sent = shift_time(sender["group"], sender["edge"])
    return receiver["group"] <= sender["group"] and (same_clock or taken < sent)


def write_chains(path, ports, chains, source):
    total = sum(len(m) for m in chains.values())
    lines = ["# bologna-eco1.chains",
             f"# Generated by eco/eco_plan.py from {source} and the release 1.0 chains. Do not edit.",
             "", "[summary]", f"chains       {CHAINS:>6}", f"groups       {GROUPS:>6}",
             f"flip-flops   {total:>6}", "", "[ports]",
             "# chain scan-in          scan-out-pin                             scan-out"]
    lines += ports
    lines += ["", "[flip-flops]", "# chain order group edge    in    out   flip-flop"]
    for chain in range(CHAINS):
        for order, row in enumerate(chains[chain]):
            lines.append(f"  {chain:<5} {order:<5} {row['group']:<5} {row['edge']:<7} "
                         f"{row['in']:<5} {row['out']:<5} {row['name']}")
    open(path, "w").write("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Assignment
# -----------------------------------------------------------------------------

def assignment(cost):
    """Least-cost perfect matching of a square matrix (Hungarian method)."""
    size = len(cost)
    big = float("inf")
    u = [0.0] * (size + 1)
    v = [0.0] * (size + 1)
    match = [0] * (size + 1)
    way = [0] * (size + 1)
    for row in range(1, size + 1):
        match[0] = row
        column = 0
        least = [big] * (size + 1)
        used = [False] * (size + 1)
        while True:
            used[column] = True
            current = match[column]
            delta = big
            chosen = 0
            for other in range(1, size + 1):
                if not used[other]:
                    value = cost[current - 1][other - 1] - u[current] - v[other]
                    if value < least[other]:
                        least[other] = value
                        way[other] = column
                    if least[other] < delta:
                        delta = least[other]
                        chosen = other
            if delta == big:
                raise PlanError("no assignment meets the chain and group rules")
            for other in range(size + 1):
                if used[other]:
                    u[match[other]] += delta
                    v[other] -= delta
                else:
                    least[other] -= delta
            column = chosen
            if match[column] == 0:
                break
        while column:
            previous = way[column]
            match[column] = match[previous]
            column = previous
    result = [0] * size
    for column in range(1, size + 1):
        result[match[column] - 1] = column - 1
    return result


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--database", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--removals", required=True)
parser.add_argument("--edits", required=True)
parser.add_argument("--chains-out", required=True)
parser.add_argument("--frozen-out", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args(sys.argv[1:])

db = odb.dbDatabase.create()
odb.read_db(db, args.database)
block = db.getChip().getBlock()
netlist = Netlist(args.netlist)
edits = []
removals = []
report = []

# Registers of both netlists
database_registers = {clean(i.getName()) for i in block.getInsts()
                      if re.match(r"sg13g2_s?dfr", i.getMaster().getName())}
patched_registers = netlist.registers()
targets = sorted(n for n in patched_registers if any(p.fullmatch(n) for p in CHANGED))
added_registers = sorted(n for n in patched_registers - database_registers if n in targets)

# Synthesis merges equal registers, such as the top bits of a binary and a
# Gray count, and keeps one of the names, so a merged pair may carry the
# other name in each netlist. Such a register outside the change must not
# feed a cone.
renamed_old = sorted(database_registers - patched_registers)
renamed_new = sorted(patched_registers - database_registers - set(targets))
if len(renamed_old) != len(renamed_new):
    raise PlanError(f"registers differ beyond the change: {renamed_old[:3]} against {renamed_new[:3]}")
report.append(f"registers changed {len(targets)}, of which new {len(added_registers)}")
if renamed_old:
    report.append(f"merged registers named apart: {' '.join(renamed_old)} in the database, "
                  f"{' '.join(renamed_new)} in the patched netlist")

# Cones of the changed registers in the patched netlist
members, leaves = set(), {}
for name in targets:
    netlist.cone(netlist.cells[name]["connections"]["D"][0], members, leaves)

# The new flip-flops' reset is a named net of both netlists, which the
# database buffers as a tree
reset_names = {netlist.bit_names.get(netlist.cells[n]["connections"]["RESET_B"][0])
               for n in sorted(patched_registers - database_registers) if n in targets}
reset_roots = {}
for name in reset_names:
    net = block.findNet(escaped(name)) if name else None
    if net is None:
        raise PlanError(f"reset net {name} of a new flip-flop is not in the database")
    reset_roots[name] = root(net).getId()

report.append(f"cone cells {len(members)}, leaves {len(leaves)}")

# -----------------------------------------------------------------------------
# Leaves in the database
# -----------------------------------------------------------------------------

new_flop_q = {}
for name in added_registers:
    bit = netlist.cells[name]["connections"]["Q"][0]
    new_flop_q[name] = netlist.bit_names.get(bit, name)

leaf_net = {}
for bit, (name, pin) in sorted(leaves.items()):
    if name == "<port>":
        bterm = block.findBTerm(name)
        if bterm is None:
            raise PlanError(f"port {pin} not in the database")
        leaf_net[bit] = tcl_name(bterm.getNet().getName())
        continue
    if name in renamed_new:
        raise PlanError(f"leaf {name} is a register that the database names otherwise")
    if name in new_flop_q:
        leaf_net[bit] = ("new", name)
        continue
    inst = block.findInst(escaped(name))
    if inst is None:
        raise PlanError(f"leaf cell {name} not in the database")
    iterm = inst.findITerm(pin)
    if iterm is None:
        raise PlanError(f"leaf pin {name}/{pin} not in the database")
    net = iterm.getNet()
    if net is None:
        raise PlanError(f"leaf pin {name}/{pin} is unconnected in the database")
    leaf_net[bit] = tcl_name(net.getName())

# -----------------------------------------------------------------------------
# Old cones, swept once the changed registers leave them
# -----------------------------------------------------------------------------

changed_flops = {n: block.findInst(escaped(n)) for n in targets if n not in added_registers}
for name, inst in changed_flops.items():
    if inst is None:
        raise PlanError(f"changed register {name} not in the database")

# A cell dies once no live pin reads any of its outputs. The changed
# registers' D pins are the first pins to go.
gone_pins = {(inst.getId(), "D") for inst in changed_flops.values()}
dead_insts = []
dead_set = set()


def live_sinks(net):
    return [i for i in sinks(net) if i.getInst().getId() not in dead_set
            and (i.getInst().getId(), i.getMTerm().getName()) not in gone_pins]


work = [inst.findITerm("D").getNet() for inst in changed_flops.values()]
while work:
    net = work.pop()
    if net.getBTerms() or live_sinks(net):
        continue
    out = driver(net)
    if out is None:
        continue
    inst = out.getInst()
    master = inst.getMaster()
    if (inst.getId() in dead_set or inst.isDoNotTouch() or master.isBlock() or master.isPad()
            or re.match(r"sg13g2_(s?dfr|dll|s?lgcp)", master.getName())):
        continue
    outputs = [i for i in inst.getITerms() if i.isOutputSignal() and i.getNet() is not None]
    if any(i.getNet().getBTerms() or live_sinks(i.getNet()) for i in outputs):
        continue
    dead_set.add(inst.getId())
    dead_insts.append(inst)
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            work.append(iterm.getNet())

dead_nets = set()
for inst in dead_insts:
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            dead_nets.add(iterm.getNet().getId())
dead_diodes = [i for i in block.getInsts() if is_diode(i.getMaster())
               and any(t.getNet() is not None and t.getNet().getId() in dead_nets for t in i.getITerms())]
report.append(f"old cone cells swept {len(dead_insts)}, antenna diodes on their nets {len(dead_diodes)}")

# -----------------------------------------------------------------------------
# New cells and nets
# -----------------------------------------------------------------------------

cone_cells = sorted(members, key=lambda n: int(n.strip("_")))
new_cells = {}
for index, name in enumerate(cone_cells):
    new_cells[name] = f"{PREFIX}_cell_{index}"
internal = {}
for name in cone_cells:
    for pin, direction in netlist.cells[name]["port_directions"].items():
        if direction == "output":
            for bit in netlist.cells[name]["connections"][pin]:
                internal[bit] = f"{PREFIX}_net_{len(internal)}"


def net_of(bit):
    if bit in internal:
        return tcl_name(internal[bit])
    if bit in leaf_net:
        entry = leaf_net[bit]
        if isinstance(entry, tuple):
            return tcl_name(escaped(new_flop_q[entry[1]]))
        return entry
    raise PlanError(f"bit {bit} ({netlist.bit_names.get(bit)}) is neither inside the cone nor a leaf")


# -----------------------------------------------------------------------------
# Placement estimate
# -----------------------------------------------------------------------------

core = block.getCoreArea()
database_points = {}
for bit, (name, pin) in leaves.items():
    if name != "<port>" and name not in new_flop_q:
        database_points[bit] = [location(block.findInst(escaped(name)))]

position = {}
seed = [location(i) for i in changed_flops.values()]
centre = (sum(p[0] for p in seed) / len(seed), sum(p[1] for p in seed) / len(seed))
for name in cone_cells + added_registers:
    position[name] = centre
for name, inst in changed_flops.items():
    position[name] = location(inst)

# Each new cell moves to the mean of the pins it connects, the fixed ones
# included, until the estimate settles.
connections = collections.defaultdict(list)
for name in cone_cells + targets:
    cell = netlist.cells[name]
    for pin in cell["port_directions"]:
        if name in targets and pin not in ("D", "Q"):
            continue
        for bit in cell["connections"][pin]:
            connections[bit].append(name)
movable = cone_cells + added_registers
for sweep in range(60):
    for name in movable:
        points = []
        cell = netlist.cells[name]
        for pin in cell["port_directions"]:
            if name in added_registers and pin not in ("D", "Q"):
                continue
            for bit in cell["connections"][pin]:
                points.extend(database_points.get(bit, []))
                points.extend(position[other] for other in connections.get(bit, []) if other != name)
        if points:
            position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

# -----------------------------------------------------------------------------
# Scan chains and group clocks of the new flip-flops
# -----------------------------------------------------------------------------

ports, chains = read_chains(args.chains)


# A leaf of a group's core branch reaches its group gate through buffers
# alone. The board and SPI branches of a group pass a clock multiplexer,
# and in func mode they carry their own clocks.
def core_branch(net):
    while True:
        out = driver(net)
        if out is None:
            return None
        inst = out.getInst()
        match = re.fullmatch(r"u_core\.u_clock_control\.u_group_gate(\d)\.u_cell", inst.getName())
        if match:
            return int(match.group(1))
        if not is_buffer(inst.getMaster()):
            return None
        net = inst.findITerm("A").getNet()


leaves_by_group = collections.defaultdict(dict)
for chain, rows in chains.items():
    for row in rows:
        inst = block.findInst(escaped(row["name"]))
        if inst is None:
            raise PlanError(f"chain member {row['name']} not in the database")
        net = inst.findITerm("CLK").getNet()
        if row["edge"] == "rising" and net.getId() not in leaves_by_group[row["group"]]:
            out = driver(net)
            if out is not None and is_buffer(out.getInst().getMaster()) and core_branch(net) == row["group"]:
                leaves_by_group[row["group"]][net.getId()] = net

room = {}
for group, entries in leaves_by_group.items():
    for net_id, net in entries.items():
        room[net_id] = LEAF_FANOUT - len(sinks(net))

lengths = {c: len(rows) for c, rows in chains.items()}
shortest = min(lengths.values())
if max(lengths.values()) - shortest > 1:
    raise PlanError("release chains differ by more than one")


def share(chain, group):
    return sum(1 for row in chains[chain] if row["group"] == group)


def row_location(row):
    if row["name"] in position and row["name"] in added_registers:
        return position[row["name"]]
    return location(block.findInst(escaped(row["name"])))


def insertion(chain, group, point):
    """Cheapest place in a chain's run of a group, and its added length."""
    rows = chains[chain]
    best = (UNREACHABLE, None)
    for index in range(1, len(rows)):
        sender, receiver = rows[index - 1], rows[index]
        new = {"group": group, "edge": "rising"}
        if not (step_allowed(sender, new) and step_allowed(new, receiver)):
            continue
        a = row_location(sender)
        b = row_location(receiver)
        added = distance(a, point) + distance(point, b) - distance(a, b)
        if added < best[0]:
            best = (added, index)
    return best


def leaf_distance(group, point):
    best = UNREACHABLE
    for net_id, net in leaves_by_group[group].items():
        if room[net_id] > 0:
            best = min(best, distance(location(driver(net).getInst()), point))
    return best


flops_new = added_registers
count = len(flops_new)
if count % GROUPS:
    raise PlanError(f"{count} new flip-flops do not divide among {GROUPS} groups")
new_centre = (sum(position[n][0] for n in flops_new) / count, sum(position[n][1] for n in flops_new) / count)
slot_cost = {}
for chain in range(CHAINS):
    for group in range(GROUPS):
        length = lengths[chain]
        if share(chain, group) + 1 > -(-(length + 1) // GROUPS):
            continue
        added, _ = insertion(chain, group, new_centre)
        slot_cost[(chain, group)] = added + leaf_distance(group, new_centre)

# Every chain at the shortest length takes one, and one more chain takes the
# remainder, with a quarter of the new flip-flops in each group.
needy = [c for c in range(CHAINS) if lengths[c] == shortest]
spare = count - len(needy)
if spare < 0:
    raise PlanError(f"{count} new flip-flops cannot bring {len(needy)} short chains level")
best_total, best_slots = float("inf"), None
extras = [c for c in range(CHAINS) if lengths[c] > shortest] if spare else []
for extra in (extras if spare else [None]):
    takers = needy + ([extra] if extra is not None else [])
    if len(takers) != count:
        continue
    columns = [g for g in range(GROUPS) for _ in range(count // GROUPS)]
    cost = [[slot_cost.get((c, g), UNREACHABLE) for g in columns] for c in takers]
    chosen = assignment(cost)
    total = sum(cost[r][chosen[r]] for r in range(count))
    if total < best_total:
        best_total, best_slots = total, [(takers[r], columns[chosen[r]]) for r in range(count)]
if best_slots is None or best_total >= UNREACHABLE:
    raise PlanError("no chain and group plan meets the rules")

cost = [[insertion(c, g, position[f])[0] + leaf_distance(g, position[f]) for (c, g) in best_slots]
        for f in flops_new]
chosen = assignment(cost)
plan = {flops_new[r]: best_slots[chosen[r]] for r in range(count)}

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

# Cells and nets are destroyed before the incremental global route starts,
# since the router keeps the nets that change during it
removals.append("set block [ord::get_db_block]")
removals.append("proc eco_find {name} {")
removals.append("  set inst [[ord::get_db_block] findInst $name]")
removals.append("  if {$inst == \"NULL\"} { error \"eco: $name not found\" }")
removals.append("  return $inst")
removals.append("}")
for inst in dead_insts + dead_diodes:
    removals.append(f"odb::dbInst_destroy [eco_find {tcl_name(inst.getName())}]")
for inst in changed_flops.values():
    removals.append(f"[[eco_find {tcl_name(inst.getName())}] findITerm D] disconnect")
removals.append("foreach net [$block getNets] {")
removals.append("  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {")
removals.append("    odb::dbNet_destroy $net")
removals.append("  }")
removals.append("}")

edits.append("set block [ord::get_db_block]")
edits.append("set db [ord::get_db]")
edits.append("proc eco_net {name} {")
edits.append("  set block [ord::get_db_block]")
edits.append("  set net [$block findNet $name]")
edits.append("  if {$net == \"NULL\"} { set net [odb::dbNet_create $block $name] }")
edits.append("  return $net")
edits.append("}")
edits.append("proc eco_connect {inst pin net} {")
edits.append("  set iterm [$inst findITerm $pin]")
edits.append("  if {[$iterm getNet] != \"NULL\"} { $iterm disconnect }")
edits.append("  $iterm connect [eco_net $net]")
edits.append("}")
edits.append("proc eco_find {name} {")
edits.append("  set inst [[ord::get_db_block] findInst $name]")
edits.append("  if {$inst == \"NULL\"} { error \"eco: $name not found\" }")
edits.append("  return $inst")
edits.append("}")


def place(name, point):
    x = int(min(max(point[0], core.xMin()), core.xMax()))
    y = int(min(max(point[1], core.yMin()), core.yMax()))
    return f"$inst setLocation {x} {y}; $inst setPlacementStatus PLACED"


# New cone cells
for name in cone_cells:
    cell = netlist.cells[name]
    edits.append(f"set inst [odb::dbInst_create $block [$db findMaster {cell['type']}] {new_cells[name]}]")
    for pin, bits in cell["connections"].items():
        edits.append(f"eco_connect $inst {pin} {net_of(bits[0])}")
    edits.append(place(name, position[name]))

# Changed registers take their new next state
for name, inst in changed_flops.items():
    d_bit = netlist.cells[name]["connections"]["D"][0]
    edits.append(f"eco_connect [eco_find {tcl_name(inst.getName())}] D {net_of(d_bit)}")

# New flip-flops, as scan flip-flops on the reset, scan enable and group
# clock of their neighbours
all_flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("sg13g2_sdf")]
scan_link = {}
clock_use = collections.Counter()
branch_use = collections.Counter()
for name in flops_new:
    cell = netlist.cells[name]
    point = position[name]
    master = SCAN_TWIN.get(cell["type"])
    if master is None:
        raise PlanError(f"{name} is a {cell['type']}, which has no scan twin")
    reset_root = reset_roots[netlist.bit_names.get(cell["connections"]["RESET_B"][0])]
    # Reset and scan enable come from the nearest branch of their trees
    # that can take one more load
    neighbours = sorted(all_flops, key=lambda i: distance(location(i), point))
    reset_net = None
    enable_net = None
    enable_root = root(neighbours[0].findITerm("SCE").getNet()).getId()
    for neighbour in neighbours:
        net = neighbour.findITerm("RESET_B").getNet()
        if reset_net is None and root(net).getId() == reset_root and \
                len(sinks(net)) + branch_use[net.getId()] < LEAF_FANOUT:
            reset_net = net
        net = neighbour.findITerm("SCE").getNet()
        if enable_net is None and root(net).getId() == enable_root and \
                len(sinks(net)) + branch_use[net.getId()] < LEAF_FANOUT:
            enable_net = net
        if reset_net is not None and enable_net is not None:
            break
    if reset_net is None or enable_net is None:
        raise PlanError(f"no reset or scan enable branch has room for {name}")
    branch_use[reset_net.getId()] += 1
    branch_use[enable_net.getId()] += 1

    chain, group = plan[name]
    candidates = [n for n_id, n in leaves_by_group[group].items() if room[n_id] - clock_use[n_id] > 0]
    if not candidates:
        raise PlanError(f"no leaf of group {group} has room for {name}")
    clock_net = min(candidates, key=lambda n: distance(location(driver(n).getInst()), point))
    clock_use[clock_net.getId()] += 1

    added, index = insertion(chain, group, point)
    receiver = chains[chain][index]
    q_net = escaped(new_flop_q[name])
    if receiver["name"] in scan_link:
        link_name = scan_link[receiver["name"]]
        receiver_ref = f"[eco_find {tcl_name(escaped(receiver['name']))}]"
    else:
        receiver_inst = block.findInst(escaped(receiver["name"]))
        link_name = receiver_inst.findITerm("SCD").getNet().getName()
        receiver_ref = f"[eco_find {tcl_name(receiver_inst.getName())}]"
    scan_link[name] = link_name
    scan_link[receiver["name"]] = q_net

    edits.append(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {tcl_name(escaped(name))}]")
    edits.append(f"eco_connect $inst D {net_of(cell['connections']['D'][0])}")
    edits.append(f"eco_connect $inst Q {tcl_name(q_net)}")
    edits.append(f"eco_connect $inst RESET_B {tcl_name(reset_net.getName())}")
    edits.append(f"eco_connect $inst SCE {tcl_name(enable_net.getName())}")
    edits.append(f"eco_connect $inst CLK {tcl_name(clock_net.getName())}")
    edits.append(f"eco_connect $inst SCD {tcl_name(link_name)}")
    edits.append(f"eco_connect {receiver_ref} SCD {tcl_name(q_net)}")
    edits.append(place(name, point))

    row = {"chain": chain, "group": group, "edge": "rising", "in": "SCD", "out": "Q", "name": name}
    chains[chain].insert(index, row)
    report.append(f"new flip-flop {name}: chain {chain} group {group} after {chains[chain][index - 1]['name']}, "
                  f"scan wire +{added / 1000:.0f} um, clock {clean(clock_net.getName())} "
                  f"{distance(location(driver(clock_net).getInst()), point) / 1000:.0f} um away")

open(args.removals, "w").write("# Generated by eco/eco_plan.py. Do not edit.\n" + "\n".join(removals) + "\n")
open(args.edits, "w").write("# Generated by eco/eco_plan.py. Do not edit.\n" + "\n".join(edits) + "\n")
write_chains(args.chains_out, ports, chains, os.path.basename(args.database))

# Cells of the old cones, the exceptions of the sign-off's frozen placement.
# Antenna diodes are physical cells, which that check does not count.
lines = ["# bologna-eco1.frozen.toml",
         f"# Generated by eco/eco_plan.py from {os.path.basename(args.database)}. Do not edit.",
         "", "[frozen]", "except = ["]
lines += [f'  "{clean(inst.getName())}",' for inst in dead_insts]
lines += ["]"]
open(args.frozen_out, "w").write("\n".join(lines) + "\n")

report.append(f"cells added {len(members) + len(flops_new)}, removed {len(dead_insts) + len(dead_diodes)}")
report.append("removed: " + " ".join(clean(i.getName()) for i in dead_insts + dead_diodes))
open(args.report, "w").write("\n".join(report) + "\n")
print("\n".join(report[:-1]))
