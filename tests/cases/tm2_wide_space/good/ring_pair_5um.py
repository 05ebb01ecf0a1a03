# =============================================================================
# ring_pair_5um.py
# The ring pair of ring_pair_3um.py 5 um apart, as the core supply ring is
# now drawn
# =============================================================================

import os
import runpy

lines = runpy.run_path(os.path.join(os.path.dirname(__file__), "..", "lines.py"))
top = lines["top"]
build = lines["writer"]([(0, 0, 300, 12), (0, 17, 300, 29),
                         (100, -40, 105, 0), (200, 29, 205, 80)])
