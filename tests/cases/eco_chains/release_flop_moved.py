# =============================================================================
# release_flop_moved.py
# Two release flip-flops of chain 3 swapped in the patch's file
# =============================================================================

expect = "chain 3 differs from the release"


def spoil_text(text):
    lines = text.splitlines()
    rows = [i for i, line in enumerate(lines) if line.split()[:2] in (["3", "10"], ["3", "11"])]
    first, second = rows
    name_first, name_second = lines[first].split()[-1], lines[second].split()[-1]
    lines[first] = lines[first].replace(name_first, name_second)
    lines[second] = lines[second].replace(name_second, name_first)
    return "\n".join(lines) + "\n"
