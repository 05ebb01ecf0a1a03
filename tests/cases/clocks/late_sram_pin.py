# =============================================================================
# late_sram_pin.py
# Output buffer 1's B_CLK behind two delay cells
# =============================================================================

expect = "board_clk skew .* to SRAM clock pin"

edit = r"""
set sram [[ord::get_db_block] findInst {u_core.g_output\[1\].u_output_buffer.u_sram}]
foreach step {0 1} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins "[$sram getName]/B_CLK"] \
    -buffer_name case_sram_delay_$step -net_name case_sram_delay_net_$step
}
"""
