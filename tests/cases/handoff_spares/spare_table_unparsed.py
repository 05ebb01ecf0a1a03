# =============================================================================
# spare_table_unparsed.py
# Spare table with a row that is not a spare cell
# =============================================================================

expect = "bologna.spares cannot be read: line 5 is not a spare cell row"

views = {"spares": "spare_table_unparsed.spares"}
