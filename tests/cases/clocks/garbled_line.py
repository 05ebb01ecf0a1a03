# =============================================================================
# garbled_line.py
# A sink line of the session table cut short
# =============================================================================

expect = "does not parse"


def spoil_table(text):
    lines = text.splitlines()
    lines[10] = lines[10].rsplit("\t", 2)[0]
    return "\n".join(lines) + "\n"
