# =============================================================================
# narrow_beside_wide.py
# A 2 um line 4 um from a 12 um line over 60 um
# =============================================================================

import os
import runpy

expect = "TM2.bR: 1 markers at (30.00, 14.00)"

lines = runpy.run_path(os.path.join(os.path.dirname(__file__), "lines.py"))
top = lines["top"]
build = lines["writer"]([(0, 0, 60, 12), (0, 16, 60, 18)])
