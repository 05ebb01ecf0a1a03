# =============================================================================
# kit_deck_changed.py
# Kit deck with another diode threshold
# =============================================================================

import os
import runpy

expect = "kit deck changed, 0 lines match the edit 'diode flag forced to 0'"

plate = runpy.run_path(os.path.join(os.path.dirname(__file__), "plate_on_inverter_input.py"))
top = plate["top"]
build = plate["build"]


def spoil_deck(text):
    return text.replace("area(d) > 0.16 ? 1 : 0", "area(d) > 0.2 ? 1 : 0")
