# =============================================================================
# stripes_at_width_limit.py
# Two 5.0 um lines 3 um apart over 200 um: neither is wider than the limit,
# as with the stripe pairs of the core mesh, so TM2.bR does not apply
# =============================================================================

import os
import runpy

lines = runpy.run_path(os.path.join(os.path.dirname(__file__), "..", "lines.py"))
top = lines["top"]
build = lines["writer"]([(0, 0, 200, 5), (0, 8, 200, 13)])
