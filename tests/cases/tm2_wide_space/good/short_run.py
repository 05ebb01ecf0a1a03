# =============================================================================
# short_run.py
# Two 12 um lines 3 um apart over exactly 50 um, not more, so TM2.bR does
# not apply
# =============================================================================

import os
import runpy

lines = runpy.run_path(os.path.join(os.path.dirname(__file__), "..", "lines.py"))
top = lines["top"]
build = lines["writer"]([(0, 0, 50, 12), (0, 15, 50, 27)])
