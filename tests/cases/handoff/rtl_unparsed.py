# =============================================================================
# rtl_unparsed.py
# RTL top with a port range the reader cannot take
# =============================================================================

expect = "RTL cannot be read: .*cannot parse port 'input wire"

rtl = "rtl_unparsed.sv"
