# =============================================================================
# stuck_output_buffer.py
# Output buffer 1 with bit 31 of word 511 stuck at 1
# =============================================================================

expect = "output buffer 1"

plusargs = ["+sram_fault=goutput1uoutputbuffer", "+sram_fault_address=511", "+sram_fault_bit=31"]
