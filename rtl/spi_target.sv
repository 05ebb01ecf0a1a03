// ============================================================================
// spi_target.sv
// SPI mode 0 target and register request
// ============================================================================

module spi_target (
  input  logic        spi_clk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        rst_n,
  output logic        spi_miso,
  output logic        spi_miso_enable,

  // Requests to the core clock, held between toggles
  output logic        write_toggle,
  output logic [6:0]  write_addr,
  output logic [15:0] write_data,
  output logic        read_toggle,
  output logic [6:0]  read_addr,

  // Read answer from the core clock
  input  logic        read_ack_toggle,
  input  logic [15:0] read_data
);

  // --------------------------------------------------------------------------
  // Transfer reset
  // --------------------------------------------------------------------------

  // The SPI clock runs only inside a transfer, so this reset is released
  // directly by spi_cs_n falling and timed as recovery against spi_sck. The
  // reset rules keep rst_n and spi_cs_n from changing together, so the
  // gate cannot glitch. It is written as always_comb, which evaluates after
  // the flip-flops' processes have started, so a simulation that holds
  // spi_cs_n high from time zero still resets them.
  logic transfer_rst_n;

  always_comb begin
    transfer_rst_n = rst_n & ~spi_cs_n;
  end

  // --------------------------------------------------------------------------
  // Clock count and receive shift register
  // --------------------------------------------------------------------------

  logic [5:0]  edge_count;
  logic [22:0] receive_shift;
  logic        command_edge;
  logic        load_edge;
  logic        write_edge;

  // Count of rising edges so far, held at 32 once the longest transfer ends
  always_ff @(posedge spi_clk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      edge_count <= '0;
    end else if (!edge_count[5]) begin
      edge_count <= edge_count + 6'd1;
    end
  end

  always_ff @(posedge spi_clk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      receive_shift <= '0;
    end else begin
      receive_shift <= {receive_shift[21:0], spi_mosi};
    end
  end

  // Rising edges 8, 16 and 24 of the transfer
  assign command_edge = (edge_count == 6'd7);
  assign load_edge    = (edge_count == 6'd15);
  assign write_edge   = (edge_count == 6'd23);

  // Command bit of a read, kept for the answer at edge 16
  logic read_command;

  always_ff @(posedge spi_clk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      read_command <= 1'b0;
    end else if (command_edge) begin
      read_command <= ~receive_shift[6];
    end
  end

  // --------------------------------------------------------------------------
  // Requests to the core clock
  // --------------------------------------------------------------------------

  // Reset by rst_n only. A reset by spi_cs_n would flip a toggle back at the
  // end of every transfer and raise a second request.
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_toggle <= 1'b0;
      read_addr   <= '0;
    end else if (command_edge && !receive_shift[6]) begin
      read_toggle <= ~read_toggle;
      read_addr   <= {receive_shift[5:0], spi_mosi};
    end
  end

  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_toggle <= 1'b0;
      write_addr   <= '0;
      write_data   <= '0;
    end else if (write_edge && receive_shift[22]) begin
      write_toggle <= ~write_toggle;
      write_addr   <= receive_shift[21:15];
      write_data   <= {receive_shift[14:0], spi_mosi};
    end
  end

  // --------------------------------------------------------------------------
  // Read answer
  // --------------------------------------------------------------------------

  logic read_ack_sync;
  logic answer_ready;

  // Part of the handshake, so it is reset by rst_n alone like the requests
  synchronizer u_read_ack_sync (
    .clk   (spi_clk),
    .rst_n (rst_n),
    .d     (read_ack_toggle),
    .q     (read_ack_sync)
  );

  // The held read data is stable once the acknowledge matches the request
  assign answer_ready = (read_ack_sync == read_toggle);

  logic [15:0] transmit_shift;

  always_ff @(posedge spi_clk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      transmit_shift <= '0;
    end else if (load_edge && read_command) begin
      transmit_shift <= answer_ready ? read_data : 16'h0000;
    end else begin
      transmit_shift <= {transmit_shift[14:0], 1'b0};
    end
  end

  // Launched on the falling edge, half a clock ahead of the host's sample
  logic miso_q;

  always_ff @(negedge spi_clk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      miso_q <= 1'b0;
    end else begin
      miso_q <= transmit_shift[15];
    end
  end

  assign spi_miso        = miso_q;
  assign spi_miso_enable = ~spi_cs_n;

endmodule
