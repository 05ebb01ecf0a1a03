# =============================================================================
# garbled_line.py
# A cell row of the spare table cut short
# =============================================================================

expect = "not understood"


def spoil_text(text):
    lines = text.splitlines()
    index = next(i for i, line in enumerate(lines) if "spare_07_xor2_0 " in line)
    lines[index] = " ".join(lines[index].split()[:4])
    return "\n".join(lines) + "\n"
