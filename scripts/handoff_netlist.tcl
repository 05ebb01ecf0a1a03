# =============================================================================
# handoff_netlist.tcl
# Physical netlist of the final layout
# =============================================================================

read_db $::env(HANDOFF_ODB)

# Fill, taps and pad ring cells with their supply pins
write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST)
