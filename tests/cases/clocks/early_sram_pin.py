# =============================================================================
# early_sram_pin.py
# Lane buffer 2's A_CLK arriving 1 ns earlier in the session table
# =============================================================================

expect = "core_clk skew .* from SRAM clock pin"

PIN = "u_core.g_lane[2].u_lane_buffer.u_macro/A_CLK"


def spoil_table(text):
    lines = []
    for line in text.splitlines():
        fields = line.split("\t")
        if fields[0] == "sink" and fields[-1] == PIN and fields[3] != "-":
            fields[4] = f"{float(fields[4]) - 1.0:.6f}"
            fields[5] = f"{float(fields[5]) - 1.0:.6f}"
        lines.append("\t".join(fields))
    return "\n".join(lines) + "\n"
