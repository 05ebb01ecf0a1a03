# =============================================================================
# ring_pair_3um.py
# Two 12 um lines 3 um apart over 300 um, each with a 5 um stripe ending on
# it, as the core supply ring of releases 1.0 to 1.3 had them
# =============================================================================

import os
import runpy

expect = "TM2.bR: 1 markers at (150.00, 13.50)"

lines = runpy.run_path(os.path.join(os.path.dirname(__file__), "lines.py"))
top = lines["top"]
build = lines["writer"]([(0, 0, 300, 12), (0, 15, 300, 27),
                         (100, -40, 105, 0), (200, 27, 205, 80)])
