# =============================================================================
# early_group_flop.py
# A group 1 flip-flop clocked ahead of its group's balance delay
# =============================================================================

expect = "shift_clk1 skew"

edit = r"""
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match group1_delay_0* [$inst getName]]} {
    set early_net [[$inst findITerm A] getNet]
  }
}
foreach inst [$block getInsts] {
  if {[string match u_core.u_slot_tracker.* [$inst getName]]
      && [string match sg13g2_sdf* [[$inst getMaster] getName]]
      && [clock_branch_head [$inst findITerm CLK]] == "u_core.u_clock_control.u_group_gate1.u_cell"} {
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect $early_net
    break
  }
}
"""
