# =============================================================================
# clock_leaf.py
# A group 1 flip-flop of chain 0 on a group 2 clock leaf
# =============================================================================

import re

expect = "chain 0:"


def clock_pin(text, name):
    match = re.search(r"(?<=\s)\\?" + re.escape(name) + r"\s+\((?:[^;]*?)\.CLK\(([^()]*?)\s*\)", text)
    if match is None:
        raise ValueError(f"no CLK pin found on {name}")
    return match


def spoil(text, rows):
    chain = sorted((row for row in rows if row["chain"] == 0), key=lambda row: row["order"])
    middle = [row for row in chain if row["group"] == 1]
    victim = middle[len(middle) // 2]["name"]
    donor = next(row for row in chain if row["group"] == 2)["name"]
    match = clock_pin(text, victim)
    return text[:match.start(1)] + clock_pin(text, donor).group(1) + text[match.end(1):]
