# =============================================================================
# new_flop_dropped.py
# One new flip-flop left out of the patch's file
# =============================================================================

expect = "patched chain lengths from 204"


def spoil_text(text):
    lines = text.splitlines()
    index = next(i for i, line in enumerate(lines) if "lane_status[0]" in line)
    del lines[index]
    lines = [line.replace("flip-flops     3281", "flip-flops     3280") for line in lines]
    return "\n".join(lines) + "\n"
