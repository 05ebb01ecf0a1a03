# =============================================================================
# sram_pin_wrong_clock.py
# Output buffer 0's B_CLK moved onto the core macro clock
# =============================================================================

expect = "SRAM clock pins not on their clock"

edit = r"""
set sram [[ord::get_db_block] findInst {u_core.g_output\[0\].u_output_buffer.u_sram}]
set read_clock [$sram findITerm B_CLK]
set write_net [[$sram findITerm A_CLK] getNet]
$read_clock disconnect
$read_clock connect $write_net
"""
