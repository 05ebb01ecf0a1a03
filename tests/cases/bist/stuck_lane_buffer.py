# =============================================================================
# stuck_lane_buffer.py
# Lane buffer 2 with bit 7 of word 300 stuck at 1
# =============================================================================

expect = "lane buffer 2"

plusargs = ["+sram_fault=glane2ulanebuffer", "+sram_fault_address=300", "+sram_fault_bit=7"]
