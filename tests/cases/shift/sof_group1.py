# =============================================================================
# sof_group1.py
# host_sof pad driven by the group 1 clock
# =============================================================================

import re

expect = "phase"


def spoil(text, rows):
    gate = re.search(r"u_group_gate1\.u_cell\s+\([^;]*?\.GCLK\(([^()]*?)\s*\)", text)
    pad = re.search(r"u_pad_host_sof\s+\(\.c2p\(([^()]*?)\s*\)", text)
    if gate is None or pad is None:
        raise ValueError("group 1 clock gate or host_sof pad not found")
    return text[:pad.start(1)] + gate.group(1) + text[pad.end(1):]
