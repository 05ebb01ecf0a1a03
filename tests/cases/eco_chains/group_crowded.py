# =============================================================================
# group_crowded.py
# A new flip-flop listed in group 1 in place of group 3
# =============================================================================

expect = "group 3 holds 819"


def spoil_text(text):
    lines = text.splitlines()
    index = next(i for i, line in enumerate(lines) if "lane_status[1]" in line)
    fields = lines[index].split()
    fields[2] = "1"
    lines[index] = "  " + " ".join(fields)
    return "\n".join(lines) + "\n"
