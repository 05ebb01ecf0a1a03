# =============================================================================
# open_clock_pin.py
# One host port flip-flop with its clock pin left open
# =============================================================================

expect = "without exactly one clock"

edit = r"""
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_core.u_host_port.* [$inst getName]]
      && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] disconnect
    break
  }
}
"""
