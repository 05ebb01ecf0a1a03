// ============================================================================
// lane_fifo.sv
// Four-entry Gray-pointer FIFO from board to core clock
// ============================================================================

module lane_fifo
  import bologna_pkg::*;
(
  input  logic                 write_clk,
  input  logic                 write_rst_n,
  input  logic                 write_enable,
  input  logic [FIFO_BITS-1:0] write_data,
  output logic                 write_full,

  input  logic                 read_clk,
  input  logic                 read_rst_n,
  input  logic                 read_enable,
  output logic                 read_valid,
  output logic [FIFO_BITS-1:0] read_data
);

  // Pointers carry one wrap bit above the two-bit entry index
  localparam int POINTER_BITS = 3;

  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_sync;
  logic [POINTER_BITS-1:0] read_gray_sync;

  logic [FIFO_BITS-1:0] storage [4];

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  logic                    write_accept;
  logic [POINTER_BITS-1:0] write_binary_next;

  assign write_full        = (write_gray == {~read_gray_sync[2:1], read_gray_sync[0]});
  assign write_accept      = write_enable & ~write_full;
  assign write_binary_next = write_binary + 3'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_accept) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      storage[write_binary[1:0]] <= write_data;
    end
  end

  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_read_pointer_sync
    synchronizer u_sync (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  logic                    read_accept;
  logic [POINTER_BITS-1:0] read_binary_next;

  assign read_valid       = (read_gray != write_gray_sync);
  assign read_accept      = read_enable & read_valid;
  assign read_binary_next = read_binary + 3'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_accept) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Storage is read across the clock boundary. An entry is selected only
  // after its write pointer has passed the synchronizer, so it is stable.
  assign read_data = storage[read_binary[1:0]];

  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_write_pointer_sync
    synchronizer u_sync (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_sync[i])
    );
  end

endmodule
