# =============================================================================
# swapped_flops.py
# Last group 3 and first group 2 flip-flop of chain 6 swapped
# =============================================================================

import re

expect = "chain 6:"


def scan_input(text, name):
    # The net keeps its trailing blank, which ends an escaped name
    pattern = r"(?<=\s)\\?" + re.escape(name) + r"\s+\((?:[^;]*?)\.SCD\(([^()]*)\)"
    match = re.search(pattern, text)
    if match is None:
        raise ValueError(f"no SCD pin found on {name}")
    return match


def spoil(text, rows):
    chain = sorted((row for row in rows if row["chain"] == 6), key=lambda row: row["order"])
    boundary = next(index for index, row in enumerate(chain) if row["group"] == 2)
    names = [row["name"] for row in chain[boundary - 1:boundary + 2]]

    # A feeds B feeds C becomes B feeds A feeds C, a forward step from
    # group 2 to group 3
    nets = [scan_input(text, name).group(1) for name in names]
    for name, net in zip(names, [nets[2], nets[0], nets[1]]):
        match = scan_input(text, name)
        text = text[:match.start(1)] + net + text[match.end(1):]
    return text
