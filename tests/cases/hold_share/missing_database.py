# =============================================================================
# missing_database.py
# No routed database
# =============================================================================

expect = "not found"

arguments = {"database": "build/no_such_folder/6_final.odb"}
