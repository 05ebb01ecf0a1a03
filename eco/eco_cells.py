# =============================================================================
# eco_cells.py
# Picture of the cells that a patch added and removed
# =============================================================================
#
# Run with: openroad -python -exit eco/eco_cells.py --release ODB --patch ODB
#           --window X0,Y0,X1,Y1 --output PNG

import argparse
import subprocess
import sys
import tempfile

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--release", required=True)
parser.add_argument("--patch", required=True)
parser.add_argument("--window", required=True, help="box in um")
parser.add_argument("--output", required=True)
args = parser.parse_args(sys.argv[1:])


def cells(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isPad() or master.getName().startswith("sg13g2_fill"):
            continue
        box = inst.getBBox()
        found[inst.getName()] = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return found, block.getDbUnitsPerMicron()


release, dbu = cells(args.release)
patch, _ = cells(args.patch)

# Layer 1 kept cells, layer 2 added cells, layer 3 removed cells
lines = [f"{dbu}"]
for name, box in patch.items():
    lines.append(f"{2 if name not in release else 1} {' '.join(str(v) for v in box)}")
for name, box in release.items():
    if name not in patch:
        lines.append(f"3 {' '.join(str(v) for v in box)}")
boxes = tempfile.NamedTemporaryFile("w", suffix=".txt", delete=False)
boxes.write("\n".join(lines) + "\n")
boxes.close()

script = tempfile.NamedTemporaryFile("w", suffix=".py", delete=False)
script.write('''
import pya
lines = open(boxes).read().split("\\n")
dbu = float(lines[0])
layout = pya.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("cells")
layers = {n: layout.layer(n, 0) for n in (1, 2, 3)}
for line in lines[1:]:
    if line:
        values = [int(v) for v in line.split()]
        top.shapes(layers[values[0]]).insert(pya.Box(*values[1:]))
layout.write(boxes + ".gds")
view = pya.LayoutView()
view.load_layout(boxes + ".gds", 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
colours = {1: 0xc8c8c8, 2: 0xd01010, 3: 0x1040d0}
for layer in view.each_layer():
    colour = colours[layer.source_layer]
    layer.fill_color = colour
    layer.frame_color = colour
    layer.dither_pattern = 0
x0, y0, x1, y1 = (float(v) for v in window.split(","))
box = pya.DBox(x0, y0, x1, y1)
view.zoom_box(box)
view.save_image(png, 800, int(800 * box.height() / box.width()))
''')
script.close()
subprocess.run(["klayout", "-zz", "-r", script.name, "-rd", f"boxes={boxes.name}",
                "-rd", f"window={args.window}", "-rd", f"png={args.output}"], check=True)
print(f"cells kept {sum(1 for n in patch if n in release)}, added {sum(1 for n in patch if n not in release)}, "
      f"removed {sum(1 for n in release if n not in patch)}")
