# =============================================================================
# fill.py
# Seal ring, density fill and pin shapes of the GDS
# =============================================================================

# Run as: klayout -n sg13g2 -zz -r fill.py -rd input=IN -rd output=OUT
# with KLAYOUT_PATH at the PDK's libs.tech/klayout, so that the SG13_dev
# library provides the seal ring.

import sys

import klayout.db as db
import pya

layout = db.Layout()
layout.read(input)  # noqa: F821
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


def shapes(number, datatype):
    region = db.Region(top.begin_shapes_rec(layer(number, datatype)))
    region.merged_semantics = True
    return region


die = top.bbox()

# -----------------------------------------------------------------------------
# Cell outlines
# -----------------------------------------------------------------------------

# Cells of every kind keep their own front end, so the front-end fill goes
# only outside their outlines, 1.1 um clear (AFil.c, GFil.d). Metal fill may
# enter the standard cell rows where a layer is free, but never a macro or
# a pad, whose own metal is not shown in full.
outlines = db.Region()
hard = db.Region()
for instance in top.each_inst():
    box = instance.bbox()
    outlines.insert(box)
    cell = instance.cell
    if cell.name.startswith("sg13g2_") and not cell.name.startswith("sg13g2_IO") \
            and "Filler" not in cell.name and "Corner" not in cell.name:
        continue
    hard.insert(box)
outlines.merge()
hard.merge()

# -----------------------------------------------------------------------------
# Seal ring
# -----------------------------------------------------------------------------

# The ring fills the die's outer edge. Its PCell takes the size inside its
# own edge box, the length (l) across and the width (w) upright.
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    sys.exit("fill.py: no SG13_dev library, set KLAYOUT_PATH to the PDK")
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge_box = float(str(defaults["edgeBox"].default).rstrip("um"))
width = die.width() * dbu - 2 * edge_box
height = die.height() * dbu - 2 * edge_box
seal_cell = layout.add_pcell_variant(library, declaration.id(),
                                     {"l": f"{width}u", "w": f"{height}u"})
top.insert(db.CellInstArray(seal_cell, db.Trans(die.p1)))

# Fill stays clear of the ring by the Activ rule to it (Seal.b, 4.9 um)
seal = shapes(39, 0)
pieces = list((db.Region(die) - seal.sized(um(5.0))).each())
if not pieces:
    sys.exit("fill.py: no area inside the seal ring")
inside = db.Region(max(pieces, key=lambda polygon: polygon.area()))

front_open = inside - outlines.sized(um(1.1))

# -----------------------------------------------------------------------------
# Fill patterns
# -----------------------------------------------------------------------------

chip_area = inside.area()


def fill(region, cell_name, boxes, pitch_x, pitch_y, origin=None):
    cell = layout.create_cell(cell_name)
    footprint = db.Box()
    for (number, datatype), box in boxes:
        cell.shapes(layer(number, datatype)).insert(box)
        footprint += box
    top.fill_region(region, cell.cell_index(), footprint,
                    db.Vector(um(pitch_x), 0), db.Vector(0, um(pitch_y)), origin,
                    None, db.Vector(), None, db.Box())
    return cell


def density(number):
    drawn = shapes(number, 0) + shapes(number, 22)
    return drawn.merged().area() / chip_area


report = []

# Activ tiles of 4.6 by 2.6 um with a 4.6 by 3.4 um GatPoly tile above
# each, 1.15 um from it and from the next row (AFil.c, GFil.d at 1.1 um):
# 25 % Activ and 32 % GatPoly where the pattern lies. GatPoly is the scarce
# layer, since the SRAM views carry no bit-cell array.
front_fill = [((1, 22), db.Box(0, 0, um(4.6), um(2.6))),
              ((5, 22), db.Box(0, um(3.75), um(4.6), um(7.15)))]
fill(front_open, "fill_front", front_fill, 5.8, 8.3)
report.append(("Activ", density(1)))
report.append(("GatPoly", density(5)))

# Metal1 in the rows: a 4.6 by 2.0 um strip between each pair of rails,
# 0.67 um from them, where a row holds only fill cells. The rails are the
# long 0.44 um Metal1 stripes of the grid, one every 3.78 um.
row_height = 3.78
rail = next(polygon.bbox() for polygon in shapes(8, 0).each()
            if polygon.bbox().height() == um(0.44) and polygon.bbox().width() > um(100))
row_origin = db.Point(0, (rail.top + rail.bottom) // 2 + um(0.89))
blocked = shapes(8, 0) + shapes(8, 2) + shapes(8, 23)
region = inside - hard.sized(um(1.0)) - blocked.sized(um(0.5))
fill(region, "fill_metal_rows", [((8, 22), db.Box(0, 0, um(4.6), um(2.0)))],
     5.2, row_height, row_origin)

# Metal1 to Metal5: squares 1.0 um clear of the layer's own shapes and
# no-fill marks. Each layer takes the sparsest pattern that brings it to
# 42 %, between the 35 % floor and the 60 % ceiling of the rules, and none
# if its wiring already does.
target = 0.42
patterns = [(2.0, 6.0), (2.0, 4.0), (2.6, 3.8), (3.4, 4.6), (4.6, 5.8)]
for number in (8, 10, 30, 50, 67):
    blocked = shapes(number, 0) + shapes(number, 2) + shapes(number, 22) + shapes(number, 23)
    region = inside - hard.sized(um(1.0)) - blocked.sized(um(1.0))
    drawn = density(number)
    open_share = region.area() / chip_area
    chosen = None
    for side, pitch in patterns:
        chosen = (side, pitch)
        if drawn + open_share * (side / pitch) ** 2 >= target:
            break
    if drawn < target:
        side, pitch = chosen
        fill(region, f"fill_metal_{number}",
             [((number, 22), db.Box(0, 0, um(side), um(side)))], pitch, pitch)
    report.append((f"layer {number}", density(number)))

# TopMetal1 and TopMetal2: 10 by 5 um, 3 um apart and 3 um clear (TM1Fil.c)
for number in (126, 134):
    blocked = shapes(number, 0) + shapes(number, 2) + shapes(number, 23)
    region = inside - hard.sized(um(3.0)) - blocked.sized(um(3.0))
    fill(region, f"fill_topmetal_{number}",
         [((number, 22), db.Box(0, 0, um(10.0), um(5.0)))], 13.0, 8.0)
    report.append((f"layer {number}", density(number)))

for name, value in report:
    print(f"fill.py: {name:12s} {100 * value:6.1f} % inside the seal ring")

layout.write(output)  # noqa: F821
