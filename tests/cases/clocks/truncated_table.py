# =============================================================================
# truncated_table.py
# A session table that stops halfway
# =============================================================================

expect = "ends early"


def spoil_table(text):
    lines = text.splitlines()
    return "\n".join(lines[:len(lines) // 2]) + "\n"
