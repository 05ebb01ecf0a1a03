# =============================================================================
# pinout.py
# Pad ring pinout of the final layout as CSV
# =============================================================================
#
# Run with: openroad -python -exit scripts/pinout.py --database ODB --output CSV

import argparse
import csv
import os
import sys

import odb

SIDES = ("west", "south", "east", "north")


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"pinout: {path} not found")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"pinout: {path} holds no design")
    return db.getChip().getBlock()


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def side_of(box, die):
    x, y = centre(box)
    distances = {"west": x - die.xMin(), "south": y - die.yMin(),
                 "east": die.xMax() - x, "north": die.yMax() - y}
    return min(distances, key=distances.get)


parser = argparse.ArgumentParser()
parser.add_argument("--database", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args(sys.argv[1:])

block = load(arguments.database)
die = block.getDieArea()
micron = block.getDbUnitsPerMicron()

# -----------------------------------------------------------------------------
# Pads, each with the bond pad on its pad pin
# -----------------------------------------------------------------------------

# A signal pad is named by its port, a supply pad by its net. Coordinates
# are the centre of the bond pad, where the port's pin lies.
pads = []
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isPad() or not master.getName().startswith("sg13g2_IOPad"):
        continue
    bond = block.findInst(f"IO_BOND_{inst.getName()}")
    if bond is None:
        sys.exit(f"pinout: pad {inst.getName()} has no bond pad")
    net = bond.findITerm("pad").getNet()
    if net is None:
        sys.exit(f"pinout: bond pad of {inst.getName()} is not connected")
    if net.getSigType() in ("POWER", "GROUND"):
        name = net.getName()
        direction = net.getSigType().lower()
    else:
        bterms = list(net.getBTerms())
        if len(bterms) != 1:
            sys.exit(f"pinout: pad {inst.getName()} reaches {len(bterms)} ports")
        name = bterms[0].getName()
        direction = bterms[0].getIoType().lower()
    x, y = centre(bond.getBBox())
    pads.append({"pad": name, "side": side_of(inst.getBBox(), die), "x": x, "y": y,
                 "direction": direction, "cell": master.getName(), "instance": inst.getName()})

# -----------------------------------------------------------------------------
# Order along each side, west and east from south, south and north from west
# -----------------------------------------------------------------------------

rows = []
for side in SIDES:
    along = "y" if side in ("west", "east") else "x"
    members = sorted((p for p in pads if p["side"] == side), key=lambda p: p[along])
    for order, pad in enumerate(members, 1):
        rows.append([pad["pad"], side, order, f"{pad['x'] / micron:.3f}", f"{pad['y'] / micron:.3f}",
                     pad["direction"], pad["cell"], pad["instance"]])

with open(arguments.output, "w", newline="") as output:
    writer = csv.writer(output)
    writer.writerow(["pad", "side", "order", "x_um", "y_um", "direction", "cell", "instance"])
    writer.writerows(rows)

counts = ", ".join(f"{sum(1 for r in rows if r[1] == side)} {side}" for side in SIDES)
print(f"pinout: {len(rows)} pads ({counts}) in {arguments.output}")
