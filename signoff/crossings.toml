# ============================================================================
# crossings.toml
# Clock-domain crossings and the asynchronous reset
# ============================================================================

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.g_lane[*].u_lane_fifo.write_gray", "u_core.g_lane[*].u_lane_fifo.read_gray"]
reason = "lane FIFO Gray pointers, one synchronizer per bit"

# Synthesis merges the top bit of a binary pointer with the equal top bit
# of its Gray code, and the merged flip-flop keeps the binary name.
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.g_lane[*].u_lane_fifo.write_binary"]
to     = ["u_core.g_lane[*].u_lane_fifo.g_write_pointer_sync[*].u_sync.stage1"]
reason = "top bit of the lane FIFO write pointer, equal to its Gray bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.g_lane[*].u_lane_fifo.read_binary"]
to     = ["u_core.g_lane[*].u_lane_fifo.g_read_pointer_sync[*].u_sync.stage1"]
reason = "top bit of the lane FIFO read pointer, equal to its Gray bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_control_regs.control"]
to     = ["u_core.g_lane[*].u_lane_capture.u_enable_sync.stage1"]
reason = "lane enable level, sampled by the capture only when frame rises"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi_target.write_toggle", "u_core.u_spi_target.read_toggle"]
reason = "SPI request toggles into the core clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_control_regs.spi_read_ack_toggle"]
reason = "read answer toggle back into the SPI clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_merge_engine.buffer_full_toggle", "u_core.u_host_port.buffer_drained_toggle"]
reason = "output buffer handover toggles, full to the host port and drained back"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_memory_bist.done", "u_core.u_memory_bist.fail"]
reason = "BIST done and fail levels for host_valid and host_sof in bist mode"

# ----------------------------------------------------------------------------
# Held data
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "qualified"
from   = ["u_core.g_lane[*].u_lane_fifo.storage"]
reason = "FIFO entries are read through the mux only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_target.write_addr", "u_core.u_spi_target.write_data"]
to     = ["u_core.u_control_regs.write_address", "u_core.u_control_regs.write_value"]
reason = "write address and data are held from the 24th edge and taken when the synchronized write toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_target.read_addr"]
to     = ["u_core.u_control_regs.read_address"]
reason = "read address is held from the 8th edge and taken when the synchronized read toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_control_regs.spi_read_data"]
to     = ["u_core.u_spi_target.transmit_shift"]
reason = "read value is held with the answer toggle and loaded at the 16th edge only when the synchronized toggle matches the request"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_merge_engine.buffer_words"]
to     = ["u_core.u_host_port.read_words"]
reason = "word count is held while the buffer is full and taken when the synchronized full toggle shows it"

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The SPI target has no free-running clock to release a reset on. rst_n must
# rise while spi_cs_n is high, and spi_sck runs only while spi_cs_n is low.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi_target.*"]
modes  = ["func", "bist"]
reason = "rst_n rises while spi_cs_n is high, when spi_sck is stopped"

[[crossing]]
scheme = "static"
from   = ["rst_n"]
to     = ["u_core.u_clock_control.phase"]
modes  = ["func", "bist"]
reason = "shift phase counter is held at zero while scan_enable is low"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "u_core.u_reset_control.datapath_hold_n", "u_core.u_reset_control.host_hold_n"]
modes  = ["func", "bist"]
reason = "chip reset and soft reset holds, released through the reset synchronizer of each domain"

# ----------------------------------------------------------------------------
# Paths idle in one mode
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "static"
from   = ["u_core.g_output[*].u_output_buffer.bist_read_q", "u_core.g_output[*].u_output_buffer.bist_addr_q"]
to     = ["u_core.g_output[*].u_output_buffer.u_sram.*"]
modes  = ["func"]
reason = "BIST bus keeps its reset value outside bist mode, and the macro ignores it while B_BIST_EN is low"

[[crossing]]
scheme = "static"
from   = ["u_core.u_host_port.read_enable", "u_core.u_host_port.read_addr"]
to     = ["u_core.g_output[*].u_output_buffer.u_sram.*"]
modes  = ["bist"]
reason = "host port starts no read while bist_mode is high, so port B read pins keep their reset values"

[[crossing]]
scheme = "static"
from   = ["u_core.g_output[*].u_output_buffer.read_data"]
to     = ["u_core.u_host_port.queue_word"]
modes  = ["bist"]
reason = "host port starts no read while bist_mode is high, so it takes no output buffer word"
