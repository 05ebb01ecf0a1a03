# =============================================================================
# fill.py
# Seal ring and density fill of the GDS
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
# enter the standard cell rows and the I/O cells where a layer is free, as
# the kit's own filler does, but never a bond pad, nor an SRAM below
# Metal5, since its view lacks the bit-cell array that the real macro has
# there. Metal5 and the top metals over an SRAM carry only the grid.
outlines = db.Region()
bond_pads = db.Region()
macros = db.Region()
for instance in top.each_inst():
    box = instance.bbox()
    outlines.insert(box)
    if instance.cell.name.startswith("bondpad"):
        bond_pads.insert(box)
    if instance.cell.name.startswith("RM_IHPSG13"):
        macros.insert(box)
outlines.merge()

# The pad openings (dfpad) reach into the I/O cells. Metal fill stays 7.5 um
# from them, past the 7 um exit length of Pad.fR.
pad_openings = shapes(41, 0).sized(um(7.5))
hard_low = (bond_pads + macros + pad_openings).merged()
hard_high = (bond_pads + pad_openings).merged()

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


# Every pattern starts from the die origin, so that each tile lies on the
# 5 nm manufacturing grid.
def fill(region, cell_name, boxes, pitch_x, pitch_y, origin=db.Point(0, 0)):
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

# Activ and GatPoly, each tile 1.15 um from the other layer's (AFil.c and
# GFil.d at 1.1 um) and 1.1 um from its own. First a 4.8 um wide Activ
# tile with a GatPoly tile above it (27 % Activ and 33 % GatPoly where the
# pattern lies), then Activ alone and GatPoly alone in the strips that the
# pair leaves, such as the keep-outs beside the macros. GatPoly is the
# scarce layer, since the SRAM views carry no bit-cell array.
def front_fill_shapes():
    return shapes(1, 22) + shapes(5, 22)


fill(front_open, "fill_front",
     [((1, 22), db.Box(0, 0, um(4.8), um(2.7))),
      ((5, 22), db.Box(0, um(3.85), um(4.8), um(7.25)))], 5.9, 8.4)
region = front_open - front_fill_shapes().sized(um(1.15))
fill(region, "fill_front_activ", [((1, 22), db.Box(0, 0, um(4.8), um(2.7)))], 5.9, 3.85)
region = region - front_fill_shapes().sized(um(1.15))
fill(region, "fill_front_poly", [((5, 22), db.Box(0, 0, um(4.8), um(1.4)))], 5.9, 2.55)

# Small tiles last, in the narrow strips beside the macros and pads: 1.6 um
# Activ squares and 0.8 um GatPoly bars (AFil.a1 and GFil.b allow 1.0 and
# 0.7 um)
region = region - front_fill_shapes().sized(um(1.15))
fill(region, "fill_front_activ_small", [((1, 22), db.Box(0, 0, um(1.6), um(1.6)))], 2.75, 2.75)
region = region - front_fill_shapes().sized(um(1.15))
fill(region, "fill_front_poly_small", [((5, 22), db.Box(0, 0, um(0.8), um(1.6)))], 1.95, 2.75)
report.append(("Activ", density(1)))
report.append(("GatPoly", density(5)))

# Metal1 in the rows: a 4.6 by 2.0 um strip between each pair of rails,
# 0.67 um from them, where a row holds only fill cells. The rails are the
# long 0.44 um Metal1 stripes of the grid, one every 3.78 um.
row_height = 3.78
rail = next(polygon.bbox() for polygon in shapes(8, 0).each()
            if polygon.bbox().height() == um(0.44) and polygon.bbox().width() > um(100))
row_origin = db.Point(0, ((rail.top + rail.bottom) // 2 + um(0.89)) // 5 * 5)
blocked = shapes(8, 0) + shapes(8, 2) + shapes(8, 23)
region = inside - hard_low.sized(um(1.0)) - blocked.sized(um(0.5))
fill(region, "fill_metal_rows", [((8, 22), db.Box(0, 0, um(4.6), um(2.0)))],
     5.2, row_height, row_origin)

# Metal1 to Metal5: squares 0.5 um clear of the layer's own shapes (0.42
# by MFil.c) and no-fill marks. The logic core has little wiring on the
# upper layers and must reach 25 % in every 800 um window, while the pads
# alone bring Metal3 to Metal5 near 30 % of the die, so each layer takes
# the densest pattern that keeps the area inside the seal ring under 56 %
# (52 % of the die, against the 60 % ceiling).
ceiling = 0.56
patterns = [(2.0, 2.8), (2.6, 3.8), (2.0, 4.0), (2.0, 6.0)]
for number in (8, 10, 30, 50, 67):
    blocked = shapes(number, 0) + shapes(number, 2) + shapes(number, 22) + shapes(number, 23)
    hard = hard_high if number == 67 else hard_low
    region = inside - hard.sized(um(1.0)) - blocked.sized(um(0.5))
    drawn = density(number)
    open_share = region.area() / chip_area
    for side, pitch in patterns:
        if drawn + open_share * (side / pitch) ** 2 <= ceiling:
            fill(region, f"fill_metal_{number}",
                 [((number, 22), db.Box(0, 0, um(side), um(side)))], pitch, pitch)
            break

    # A layer still short of 42 % takes 1 um squares (the least filler
    # width) in the gaps left, where pin access crowds it (Metal2)
    if density(number) < 0.42:
        region = region - shapes(number, 22).sized(um(0.5))
        fill(region, f"fill_metal_small_{number}",
             [((number, 22), db.Box(0, 0, um(1.0), um(1.0)))], 1.5, 1.5)
    report.append((f"layer {number}", density(number)))

# TopMetal1 and TopMetal2: 10 by 5 um, 3 um apart and 3.1 um clear
# (TM1Fil.c at 3 um, with room for the corner cells' 45 degree edges)
for number in (126, 134):
    blocked = shapes(number, 0) + shapes(number, 2) + shapes(number, 23)
    region = inside - hard_high.sized(um(3.0)) - blocked.sized(um(3.1))
    fill(region, f"fill_topmetal_{number}",
         [((number, 22), db.Box(0, 0, um(10.0), um(5.0)))], 13.0, 8.0)
    report.append((f"layer {number}", density(number)))

for name, value in report:
    print(f"fill.py: {name:12s} {100 * value:6.1f} % inside the seal ring")

layout.write(output)  # noqa: F821
