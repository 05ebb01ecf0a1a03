# =============================================================================
# run_timeout.py
# Deck run stopped by its time-out
# =============================================================================

import os
import runpy

expect = "klayout timed out after 0.5 s"

plate = runpy.run_path(os.path.join(os.path.dirname(__file__), "plate_on_inverter_input.py"))
top = plate["top"]
build = plate["build"]

arguments = {"timeout": 0.5}
