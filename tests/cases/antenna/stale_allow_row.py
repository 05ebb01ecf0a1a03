# =============================================================================
# stale_allow_row.py
# Allow row for a rule the plate never breaks
# =============================================================================

import os
import runpy

expect = "allow case_allow.toml row 2 (Ant.d_Via1 box -1 -1 2 5) matches no marker"

plate = runpy.run_path(os.path.join(os.path.dirname(__file__), "plate_on_inverter_input.py"))
top = plate["top"]
build = plate["build"]

allow = """
[[allow]]
rule = "Ant.b_*"
box = [-1.0, -1.0, 2.0, 5.0]
max_ratio = 500.0
reason = "Gates of the test inverter, whose input plate breaks every cumulative metal step"

[[allow]]
rule = "Ant.d_Via1"
box = [-1.0, -1.0, 2.0, 5.0]
reason = "Via1 on the test inverter's input, which holds one small cut only"
"""
