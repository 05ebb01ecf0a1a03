# =============================================================================
# liberty_extra_pin.py
# Slow timing model with a pin beyond the RTL's ports
# =============================================================================

expect = "lib/bologna_slow_1p08V_125C.lib has extra pin scan_out"

views = {"liberty-slow": "liberty_extra_pin.lib"}
