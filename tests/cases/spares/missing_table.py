# =============================================================================
# missing_table.py
# No spare table
# =============================================================================

expect = "not found"

arguments = {"spares": "build/no_such_folder/bologna-eco2.spares"}
