// ============================================================================
// memory_bist.sv
// March C- controller for the six SRAMs
// ============================================================================

module memory_bist
  import bologna_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 bist_mode,
  input  logic                 start,

  // Broadcast to the buffer wrappers
  output logic                 bist_enable,
  output logic                 bist_write,
  output logic                 bist_read,
  output logic [ADDR_BITS-1:0] bist_addr,
  output logic                 bist_data,
  output logic                 bist_clear,
  input  logic [5:0]           bist_fail,

  output logic                 running,
  output logic                 done,
  output logic                 fail,
  output logic [5:0]           fail_mask
);

  // --------------------------------------------------------------------------
  // Sequence timing
  // --------------------------------------------------------------------------

  // The clear phase also lets BIST_EN settle at the macros before the first
  // access and flushes the compares of an interrupted march.
  localparam logic [4:0] CLEAR_CYCLES = 5'd8;

  // An element that starts on the address the previous one wrote last would
  // read it through port B right after the write through port A. The
  // datasheet gives no timing between the ports, so the elements are spaced.
  localparam logic [4:0] GAP_CYCLES = 5'd2;

  // The last read reaches the wrappers' fail flags four cycles after it
  // leaves here and the result register one cycle later. The drain keeps
  // BIST_EN high well past that before done rises.
  localparam logic [4:0] DRAIN_CYCLES = 5'd16;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    MARCH,
    GAP,
    DRAIN
  } state_t;

  // --------------------------------------------------------------------------
  // Start
  // --------------------------------------------------------------------------

  logic reset_start;
  logic start_request;

  // Set by the core reset, so that a march begins as the reset ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_start <= 1'b1;
    end else begin
      reset_start <= 1'b0;
    end
  end

  assign start_request = bist_mode & (start | reset_start);

  // --------------------------------------------------------------------------
  // March C- element decode
  // --------------------------------------------------------------------------

  // Elements 0 to 5: up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
  // down(r1,w0), up(r0)
  state_t               state;
  logic [4:0]           wait_count;
  logic [2:0]           element;
  logic [ADDR_BITS-1:0] address;
  logic                 second_operation;

  logic element_down;
  logic element_pair;
  logic read_polarity;
  logic operation_read;
  logic operation_data;
  logic operation_last;
  logic address_last;
  logic next_element_down;

  assign element_down      = (element == 3'd3) || (element == 3'd4);
  assign element_pair      = (element != 3'd0) && (element != LAST_ELEMENT);
  assign read_polarity     = (element == 3'd2) || (element == 3'd4);
  assign operation_read    = (element != 3'd0) && !second_operation;
  assign operation_data    = read_polarity ^ second_operation;
  assign operation_last    = !element_pair || second_operation;
  assign address_last      = element_down ? (address == '0) : (&address);
  assign next_element_down = (element == 3'd2) || (element == 3'd3);

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      wait_count       <= '0;
      element          <= '0;
      address          <= '0;
      second_operation <= 1'b0;
      running          <= 1'b0;
      done             <= 1'b0;
    end else if (!bist_mode) begin
      state   <= IDLE;
      running <= 1'b0;
    end else if (start_request) begin
      state            <= CLEAR;
      wait_count       <= CLEAR_CYCLES - 5'd1;
      element          <= '0;
      address          <= '0;
      second_operation <= 1'b0;
      running          <= 1'b1;
      done             <= 1'b0;
    end else begin
      case (state)
        CLEAR: begin
          if (wait_count == '0) begin
            state <= MARCH;
          end else begin
            wait_count <= wait_count - 5'd1;
          end
        end

        MARCH: begin
          if (!operation_last) begin
            second_operation <= 1'b1;
          end else begin
            second_operation <= 1'b0;
            if (!address_last) begin
              address <= element_down ? address - 1'b1 : address + 1'b1;
            end else if (element == LAST_ELEMENT) begin
              state      <= DRAIN;
              wait_count <= DRAIN_CYCLES - 5'd1;
            end else begin
              state      <= GAP;
              wait_count <= GAP_CYCLES - 5'd1;
            end
          end
        end

        GAP: begin
          if (wait_count == '0) begin
            state   <= MARCH;
            element <= element + 3'd1;
            address <= next_element_down ? '1 : '0;
          end else begin
            wait_count <= wait_count - 5'd1;
          end
        end

        DRAIN: begin
          if (wait_count == '0) begin
            state   <= IDLE;
            running <= 1'b0;
            done    <= 1'b1;
          end else begin
            wait_count <= wait_count - 5'd1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Broadcast bus
  // --------------------------------------------------------------------------

  // Driven from flip-flops, since the bus reaches all six wrappers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
      bist_clear  <= 1'b0;
      bist_write  <= 1'b0;
      bist_read   <= 1'b0;
    end else begin
      bist_enable <= bist_mode && state != IDLE;
      bist_clear  <= bist_mode && state == CLEAR;
      bist_write  <= bist_mode && state == MARCH && !operation_read;
      bist_read   <= bist_mode && state == MARCH && operation_read;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= address;
    bist_data <= operation_data;
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  // Flags still set by the previous march are hidden until the clear lands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_mask <= '0;
      fail      <= 1'b0;
    end else if (state == CLEAR) begin
      fail_mask <= '0;
      fail      <= 1'b0;
    end else begin
      fail_mask <= bist_fail;
      fail      <= |bist_fail;
    end
  end

endmodule
