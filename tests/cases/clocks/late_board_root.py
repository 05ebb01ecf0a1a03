# =============================================================================
# late_board_root.py
# Three delay cells behind the board_clk pad
# =============================================================================

expect = "board_clk insertion"

edit = r"""
set pad_output [[[ord::get_db_block] findInst u_pad_board_clk] findITerm p2c]
foreach step {0 1 2} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [[$pad_output getNet] getName] \
    -buffer_name case_root_delay_$step -net_name case_root_delay_net_$step
}
"""
