# =============================================================================
# late_board_flop.py
# One lane 0 capture flip-flop behind two delay cells
# =============================================================================

expect = "board_clk skew"

edit = r"""
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_core.g_lane\[0\].u_lane_capture.*} [string map {\\ {}} [$inst getName]]]
      && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
foreach step {0 1} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins "[$flop getName]/CLK"] \
    -buffer_name case_clock_delay_$step -net_name case_clock_delay_net_$step
}
"""
