// ============================================================================
// lane_checker.sv
// Packet header parse, CRC-32 check and slot write
// ============================================================================

module lane_checker
  import bologna_pkg::*;
#(
  parameter int LANE  = 0,
  parameter int SLOTS = 4,
  localparam int SLOT_BITS = (SLOTS == 8) ? 3 : 2
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Lane FIFO
  input  logic                 fifo_valid,
  input  logic [FIFO_BITS-1:0] fifo_data,
  output logic                 fifo_read,

  // Header request to the slot tracker
  output logic                 header_valid,
  output logic [15:0]          header_seq,
  input  logic                 header_done,
  input  logic                 header_grant,
  input  logic [SLOT_BITS-1:0] header_slot,

  // Lane buffer write port
  output logic                 buffer_write,
  output logic [ADDR_BITS-1:0] buffer_addr,
  output logic [WORD_BITS-1:0] buffer_data,

  // Verdict of a granted packet
  output logic                 verdict_valid,
  output logic                 verdict_pass,
  output logic [SLOT_BITS-1:0] verdict_slot,
  output logic [15:0]          verdict_seq,
  output logic [7:0]           verdict_length,

  output logic                 error_event
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int SLOT_WORDS  = BUFFER_WORDS / SLOTS;
  localparam int MAX_LENGTH  = SLOT_WORDS - 4;
  localparam int OFFSET_BITS = ADDR_BITS - SLOT_BITS;

  if ((SLOTS != 4) && (SLOTS != 8)) begin : g_slots_check
    lane_checker_slots_must_be_4_or_8 u_refuse ();
  end

  // --------------------------------------------------------------------------
  // FIFO entry fields
  // --------------------------------------------------------------------------

  logic                 entry_start;
  logic                 entry_end;
  logic                 entry_error;
  logic [WORD_BITS-1:0] entry_word;

  assign entry_start = fifo_data[FIFO_START];
  assign entry_end   = fifo_data[FIFO_END];
  assign entry_error = fifo_data[FIFO_ERROR];
  assign entry_word  = fifo_data[WORD_BITS-1:0];

  // --------------------------------------------------------------------------
  // Header check
  // --------------------------------------------------------------------------

  logic [7:0] entry_length;
  logic       header_good;

  assign entry_length = entry_word[7:0];

  assign header_good = ~entry_end
                     & ~entry_error
                     & (entry_word[15:10] == 6'd0)
                     & (entry_word[9:8] == LANE[1:0])
                     & (entry_length != 8'd0)
                     & (entry_length <= 8'(MAX_LENGTH));

  // --------------------------------------------------------------------------
  // Packet state
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    REQUEST = 2'd1,
    PAYLOAD = 2'd2
  } state_t;

  state_t                 state;
  logic                   granted;
  logic [SLOT_BITS-1:0]   slot;
  logic [15:0]            sequence_number;
  logic [7:0]             length;
  logic [OFFSET_BITS-1:0] offset;
  logic [31:0]            crc;

  logic idle;
  logic payload;
  logic crc_word;
  logic crc_match;
  logic take_header;
  logic take_payload;
  logic finish;
  logic pass;

  assign idle    = (state == IDLE);
  assign payload = (state == PAYLOAD);

  // Offset never exceeds LENGTH, which fits the offset field
  assign crc_word  = (offset == length[OFFSET_BITS-1:0]);
  assign crc_match = (entry_word == crc);

  // A start entry in the middle of a packet fails that packet and is left
  // in the FIFO for one cycle, so the verdict still sees the old header.
  assign take_header  = idle & fifo_valid & entry_start;
  assign take_payload = payload & fifo_valid & ~entry_start & ~crc_word & ~entry_end & ~entry_error;
  assign finish       = payload & fifo_valid & ~take_payload;
  assign pass         = ~entry_start & crc_word & crc_match & entry_end & ~entry_error;

  assign fifo_read = fifo_valid & (idle | (payload & ~entry_start));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      header_valid  <= 1'b0;
      granted       <= 1'b0;
      slot          <= '0;
      offset        <= '0;
      buffer_write  <= 1'b0;
      verdict_valid <= 1'b0;
      verdict_pass  <= 1'b0;
      error_event   <= 1'b0;
    end else begin
      buffer_write  <= take_payload & granted;
      verdict_valid <= finish & granted;
      verdict_pass  <= pass;
      error_event   <= (take_header & ~header_good) | (finish & ~pass);

      case (state)
        IDLE: begin
          if (take_header) begin
            header_valid <= header_good;
            if (header_good) begin
              state <= REQUEST;
            end
          end
        end

        REQUEST: begin
          if (header_done) begin
            header_valid <= 1'b0;
            granted      <= header_grant;
            slot         <= header_slot;
            offset       <= '0;
            state        <= PAYLOAD;
          end
        end

        PAYLOAD: begin
          if (take_payload) begin
            offset <= offset + 1'b1;
          end
          if (finish) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Header fields, CRC and buffer write data
  // --------------------------------------------------------------------------

  // Row j of the CRC matrix: the bits of crc ^ word whose parity gives
  // bit j of the next CRC
  function automatic logic [31:0] crc_row(input logic [4:0] j);
    logic [31:0] row;
    logic [31:0] column;
    for (int i = 0; i < 32; i++) begin
      column = crc32_word(32'h0, 32'h1 << i);
      row[i] = column[j];
    end
    return row;
  endfunction

  logic [31:0] crc_base;
  logic [31:0] crc_input;
  logic [31:0] crc_next;

  // Every word read updates the CRC. In IDLE the update starts from the
  // initial value, so a header always begins a fresh CRC.
  assign crc_base  = crc | {32{idle}};
  assign crc_input = crc_base ^ entry_word;

  // Parity trees of at most 17 inputs, about six XOR levels. Synthesis of
  // the bit-serial crc32_word itself gives a chain about 15 levels deep.
  for (genvar j = 0; j < 32; j++) begin : g_crc
    localparam logic [31:0] ROW = crc_row(5'(j));
    assign crc_next[j] = ^(crc_input & ROW);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_number <= '0;
      length          <= '0;
    end else if (take_header) begin
      sequence_number <= entry_word[31:16];
      length          <= entry_length;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_read) begin
      crc <= crc_next;
    end

    buffer_addr <= {slot, offset};
    buffer_data <= entry_word;
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign header_seq     = sequence_number;
  assign verdict_slot   = slot;
  assign verdict_seq    = sequence_number;
  assign verdict_length = length;

endmodule
