// ============================================================================
// control_regs.sv
// Control, status and event counter registers
// ============================================================================

module control_regs
  import bologna_pkg::*;
#(
  parameter int SLOTS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_mode,

  // SPI requests from the SPI clock
  input  logic             spi_write_toggle,
  input  logic [6:0]       spi_write_addr,
  input  logic [15:0]      spi_write_data,
  input  logic             spi_read_toggle,
  input  logic [6:0]       spi_read_addr,
  output logic             spi_read_ack_toggle,
  output logic [15:0]      spi_read_data,

  // Configuration
  output logic [LANES-1:0] lane_enable,
  output logic [15:0]      timeout,
  output logic             core_soft_reset,
  output logic             board_soft_reset,
  output logic             bist_start,

  // BIST status
  input  logic             bist_running,
  input  logic             bist_done,
  input  logic             bist_fail,
  input  logic [5:0]       bist_fail_mask,

  // Datapath status and events
  input  logic [SLOTS-1:0] slot_busy,
  input  logic [LANES-1:0] lane_error_event,
  input  logic [LANES-1:0] lane_erasure_event,
  input  logic [LANES-1:0] lane_drop_event,
  input  logic             empty_slot_event,
  input  logic             frame_event
);

  // --------------------------------------------------------------------------
  // Request synchronizers
  // --------------------------------------------------------------------------

  logic write_toggle_sync;
  logic read_toggle_sync;

  synchronizer u_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_write_toggle),
    .q     (write_toggle_sync)
  );

  synchronizer u_read_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_read_toggle),
    .q     (read_toggle_sync)
  );

  // --------------------------------------------------------------------------
  // Request capture
  // --------------------------------------------------------------------------

  logic        write_toggle_seen;
  logic        read_toggle_seen;
  logic        write_request;
  logic        read_request;
  logic        write_valid;
  logic        read_valid;
  logic [6:0]  write_address;
  logic [15:0] write_value;
  logic [6:0]  read_address;

  assign write_request = write_toggle_sync ^ write_toggle_seen;
  assign read_request  = read_toggle_sync ^ read_toggle_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_toggle_seen <= 1'b0;
      read_toggle_seen  <= 1'b0;
      write_valid       <= 1'b0;
      read_valid        <= 1'b0;
    end else begin
      write_toggle_seen <= write_toggle_sync;
      read_toggle_seen  <= read_toggle_sync;
      write_valid       <= write_request;
      read_valid        <= read_request;
    end
  end

  // Held request, taken under the synchronized toggle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      write_value   <= '0;
    end else if (write_request) begin
      write_address <= spi_write_addr;
      write_value   <= spi_write_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= '0;
    end else if (read_request) begin
      read_address <= spi_read_addr;
    end
  end

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  logic [5:0]  control;
  logic [15:0] timeout_value;
  logic        bist_start_write;
  logic        bist_refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= 6'h0F;
    end else if (write_valid && write_address == REG_CTRL) begin
      control <= write_value[5:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout_value <= TIMEOUT_RESET;
    end else if (write_valid && write_address == REG_TIMEOUT) begin
      timeout_value <= write_value;
    end
  end

  assign lane_enable      = control[LANES-1:0];
  assign core_soft_reset  = control[4];
  assign board_soft_reset = control[5];
  assign timeout          = timeout_value;

  // --------------------------------------------------------------------------
  // BIST start
  // --------------------------------------------------------------------------

  assign bist_start_write = write_valid && write_address == REG_BIST_CTRL && write_value[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start   <= 1'b0;
      bist_refused <= 1'b0;
    end else begin
      bist_start <= bist_start_write & bist_mode;
      if (bist_start_write) begin
        bist_refused <= ~bist_mode;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  // Counter k sits at address 0x08 + k: lane errors, lane erasures, lane
  // drops, empty slots, frames.
  localparam int COUNTERS = 3 * LANES + 2;

  logic [COUNTERS-1:0] counter_event;
  logic [15:0]         counter_value [COUNTERS];

  // Events are registered at the boundary because their sources sit in
  // every group of the floorplan, so each is counted one cycle after it
  // arrives.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_event <= '0;
    end else begin
      counter_event <= {frame_event, empty_slot_event, lane_drop_event, lane_erasure_event, lane_error_event};
    end
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_write;
    logic [15:0] counter_base;

    assign counter_write = write_valid && write_address == REG_LANE_ERRORS + 7'(index);
    assign counter_base  = counter_write ? write_value : counter_value[index];

    // A write and an event in one cycle load the written value plus one
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter_value[index] <= '0;
      end else if (counter_event[index] && !(&counter_base)) begin
        counter_value[index] <= counter_base + 16'd1;
      end else begin
        counter_value[index] <= counter_base;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane status
  // --------------------------------------------------------------------------

  // Bits follow the first 12 counters: errors, erasures and drops of each
  // lane. An event in the cycle of a clearing write keeps its bit set.
  localparam int STATUS_BITS = 3 * LANES;

  logic [STATUS_BITS-1:0] lane_status;
  logic [STATUS_BITS-1:0] status_clear;

  assign status_clear = (write_valid && write_address == REG_LANE_STATUS)
                      ? write_value[STATUS_BITS-1:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_status <= '0;
    end else begin
      lane_status <= (lane_status & ~status_clear) | counter_event[STATUS_BITS-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Read answer
  // --------------------------------------------------------------------------

  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    case (read_address)
      REG_ID: begin
        read_value = CHIP_ID;
      end
      REG_CTRL: begin
        read_value[5:0] = control;
      end
      REG_TIMEOUT: begin
        read_value = timeout_value;
      end
      REG_BIST_STATUS: begin
        read_value[0]   = bist_running;
        read_value[1]   = bist_done;
        read_value[2]   = bist_fail;
        read_value[3]   = bist_refused;
        read_value[9:4] = bist_fail_mask;
      end
      REG_SLOT_STATUS: begin
        read_value[SLOTS-1:0] = slot_busy;
      end
      REG_LANE_STATUS: begin
        read_value[STATUS_BITS-1:0] = lane_status;
      end
      default: begin
        for (int index = 0; index < COUNTERS; index++) begin
          if (read_address == REG_LANE_ERRORS + 7'(index)) begin
            read_value = counter_value[index];
          end
        end
      end
    endcase
  end

  // The value is taken one cycle after the request, and the acknowledge
  // flips with it so that the SPI side sees stable data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_read_data       <= '0;
      spi_read_ack_toggle <= 1'b0;
    end else if (read_valid) begin
      spi_read_data       <= read_value;
      spi_read_ack_toggle <= ~spi_read_ack_toggle;
    end
  end

endmodule
