# =============================================================================
# no_topmetal2.py
# A layout with the ring pair on Metal5 and no TopMetal2 shape
# =============================================================================

import os
import runpy

expect = "layout holds no TopMetal2 shape"

lines = runpy.run_path(os.path.join(os.path.dirname(__file__), "lines.py"))
top = lines["top"]
build = lines["writer"]([(0, 0, 300, 12), (0, 15, 300, 27)], lines["METAL5"])
