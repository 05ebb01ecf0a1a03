# =============================================================================
# missing_sram_rows.py
# A session table without its SRAM clock pin rows
# =============================================================================

expect = "without the rows of"


def spoil_table(text):
    return "".join(line for line in text.splitlines(keepends=True) if not line.startswith("sink\tmacro\t"))
