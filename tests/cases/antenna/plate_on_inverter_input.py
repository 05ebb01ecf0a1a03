# =============================================================================
# plate_on_inverter_input.py
# Inverter input joined to a large Metal2 plate
# =============================================================================

import os

import klayout.db as db

expect = "Ant.b_Metal2: 2 markers match no allow row"

top = "antenna_case"

STDCELL_GDS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                           "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")

# The inverter's two gates hold about 0.24 um2, so this 104 um2 plate gives
# a Metal2 ratio of about 430 against the limit of 200
PLATE = db.DBox(-9.6, 1.5, 0.6, 11.7)


def pin_centre(cell, name):
    """Centre of a cell's Metal1 pin shape, found by its label."""
    layout = cell.layout()
    label = next(shape.dtext for shape in cell.shapes(layout.find_layer(8, 25)).each()
                 if shape.is_text() and shape.dtext.string == name)
    box = next(shape.dbbox() for shape in cell.shapes(layout.find_layer(8, 2)).each()
               if shape.dbbox().contains(db.DPoint(label.x, label.y)))
    return box.center()


def cut(centre):
    return db.DBox(centre.x - 0.095, centre.y - 0.095, centre.x + 0.095, centre.y + 0.095)


def kit_cell(layout, kit, name):
    """Copy of one of the kit's cells in the case's layout."""
    if kit.cell(name) is None:
        raise RuntimeError(f"{name} not found in {STDCELL_GDS}")
    cell = layout.create_cell(name)
    cell.copy_tree(kit.cell(name))
    return cell


def plate_layout():
    kit = db.Layout()
    kit.read(STDCELL_GDS)
    layout = db.Layout()
    layout.dbu = kit.dbu
    case = layout.create_cell(top)

    # Inverter with Via1 on pin A, under the plate
    inverter = kit_cell(layout, kit, "sg13g2_inv_1")
    case.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans()))
    case.shapes(layout.layer(19, 0)).insert(cut(pin_centre(inverter, "A")))
    case.shapes(layout.layer(10, 0)).insert(PLATE)
    return layout, kit


def build(path):
    layout, _ = plate_layout()
    layout.write(path)
