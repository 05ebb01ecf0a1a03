# =============================================================================
# diode_through_metal3.py
# Plate whose diode joins only through Metal3
# =============================================================================

import os
import runpy

import klayout.db as db

expect = "Ant.b_Metal2: 2 markers match no allow row"

plate = runpy.run_path(os.path.join(os.path.dirname(__file__), "plate_on_inverter_input.py"))
top = plate["top"]

# The kit's deck credits the diode to the whole net and passes this layout.
# The plate is charged before Metal3 exists, so the strict deck must flag it.
DIODE_ORIGIN = db.DPoint(3.0, 0.0)
PLATE_CUT = db.DPoint(-0.255, 1.77)


def build(path):
    layout, kit = plate["plate_layout"]()
    case = layout.cell(top)
    cut = plate["cut"]

    # Diode beside the inverter, its pin raised to Metal2
    diode = plate["kit_cell"](layout, kit, "sg13g2_antennanp")
    case.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(db.DVector(DIODE_ORIGIN))))
    pin = plate["pin_centre"](diode, "A") + db.DVector(DIODE_ORIGIN)
    case.shapes(layout.layer(19, 0)).insert(cut(pin))
    case.shapes(layout.layer(10, 0)).insert(db.DBox(pin.x - 0.25, pin.y - 0.25, pin.x + 0.25, pin.y + 0.25))

    # Metal3 bridge from the diode's pad to the plate
    for centre in (pin, PLATE_CUT):
        case.shapes(layout.layer(29, 0)).insert(cut(centre))
    case.shapes(layout.layer(30, 0)).insert(db.DBox(PLATE_CUT.x - 0.15, pin.y - 0.15, pin.x + 0.15, pin.y + 0.15))
    layout.write(path)
