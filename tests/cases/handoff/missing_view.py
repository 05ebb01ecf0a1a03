# =============================================================================
# missing_view.py
# Fast timing model not delivered
# =============================================================================

expect = "lib/bologna_fast_1p32V_m40C.lib is missing"

views = {"liberty-fast": None}
