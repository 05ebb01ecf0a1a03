# =============================================================================
# spare_cell_missing.py
# Spare table naming a cell that the physical netlist does not hold
# =============================================================================

expect = "bologna.spares names cells spare_99_inv_0, not in the physical netlist"

views = {"spares": "spare_cell_missing.spares"}
