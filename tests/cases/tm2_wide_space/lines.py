# =============================================================================
# lines.py
# Layouts of TopMetal2 rectangles for the cases of the TM2.bR check
# =============================================================================

import klayout.db as db

top = "tm2_wide_space_case"

# Drawing layers of the kit, GDS layer and datatype
TOPMETAL2 = (134, 0)
METAL5 = (67, 0)


def writer(boxes, layer=TOPMETAL2):
    """Build function of a case: writes the boxes (um) on one layer."""
    def build(path):
        layout = db.Layout()
        layout.dbu = 0.001
        cell = layout.create_cell(top)
        index = layout.layer(*layer)
        for box in boxes:
            cell.shapes(index).insert(db.DBox(*box))
        layout.write(path)
    return build
