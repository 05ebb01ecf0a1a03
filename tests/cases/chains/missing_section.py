# =============================================================================
# missing_section.py
# Chain file without its ports section
# =============================================================================

import re

expect = "missing or empty"


def spoil_text(text):
    return re.sub(r"\[ports\]\n(.*\n)*?\n", "", text)
